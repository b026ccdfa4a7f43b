Timing across the levels
========================

The sign-off command times ``dte`` on the Liberty views of ``dte_channel``, so the block's slack leaves out every path inside the four partition copies, and its clock figures count only the block's own registers. The scripts in ``scripts/signoff`` whose names start with ``timing_`` time the die flat instead: the block's final netlist linked with the partition's, each level's extracted parasitics, and the committed constraints of each mode. They run in the place-and-route tool, which takes OpenROAD's Tcl, with four threads. The partition is timed alone by the same scripts, as the first level of the hierarchy and as the reference for the flat figures.

Sessions
--------

A session loads one corner and one mode. It reads the kit's LEF and its SS or FF Liberty at the releases that sign-off reads (RVT, LVT and SLVT), the partition's netlist and, for ``dte``, the SRAM's LEF and typical view and the block's netlist, linked with the module hierarchy kept. The block's parasitics are read first and the partition's after them, once for each copy with the copy's instance name as path, which joins the two files' parts of every net that crosses a partition pin. The level's constraints are then read with ``clock_tree_built`` set, every clock is propagated, and the file that holds the ports is read again, so that the output loads of the constraints are timed.

The block's constraints carry only the ring crossings, because the strobe crossings lie inside the partition (Timing constraints chapter, section Crossings). A flat session of ``dte`` therefore adds the partition's own exceptions under each copy's name. Exceptions on the partition's ports are not repeated, since the block's constraints on the ports that feed them time the same paths from the block pins. In the shift mode the block's constraints start clocks at the partition pins, because the views clock their registers from those pins. Flat, every partition register runs on ``scan_clk`` from the partition's own ``scan_clk`` pin, and the functional clock inputs that the partition holds at 0 stop those clocks at the first cells behind the pins.

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - flat form, for each copy ``u_channel<c>``
   * - func
     - strobe to core, 888.9 ps without a hold check
     - from the four strobe clocks that reach the copy's Gray pointer flops (``ch<c>_rd_dqs<l>``) to ``core_clk``
   * - func
     - Gray pointer bus, 400 ps
     - from ``u_channel<c>/*write_gray*`` to ``u_channel<c>/*u_pointer_sync.stage1*/D``
   * - func
     - core to strobe, 888.9 ps without a hold check
     - from ``core_clk`` to the copy's four strobe clocks
   * - func
     - lockup latches, 888.9 ps without a hold check
     - from ``u_channel<c>/scan_lockup_*``
   * - shift
     - ``core_clk``, ``rd_dqs`` and ``ring_clk`` held at 0
     - held at 0 at the cells behind the copy's pins, ahead of the block's constraints

The flat forms stand in ``timing_flat_func.sdc`` and ``timing_flat_shift.sdc``, which repeat the partition's constraints and must be changed with them.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - measured
   * - func
     - SS
     - slack, clock tree, lanes, Gray pointers, clock slew
   * - func
     - FF
     - slack, lanes, Gray pointers, clock slew
   * - shift
     - SS, FF
     - slack, clock slew

Each measurement writes a tab-separated file of its own into the session folder, and ``session.tsv`` is written last, with the inputs, so that a session that stopped is seen as one. ``timing_judge.py`` reads only these files. It prints a short table, writes ``<figure>.rpt`` beside the sessions and ends with 0 when every figure is within its bar, 1 when one is over, and 2 when a session is missing, incomplete or holds a line it can't read.

Figures and bars
----------------

The bars are the specification's (Specification chapter, section Clocks) and the constraints' (Timing constraints chapter, sections Block port budgets, Partition port budgets and Crossings). Arrivals are late ones with the 5% derates of the constraints unless stated.

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - bar
   * - ``timing_slack.tcl``
     - worst setup and hold slack and their TNS in each mode and corner, with the failing endpoints counted by launch and capture clock
     - no negative slack
   * - ``timing_tree.tcl``
     - ``core_clk`` rising edge at SS at every register and SRAM clock pin (``rclk`` and ``wclk``), counted from the edge at the port with the port's driving cell, clock gates left out
     - latest 595 ps, spread over all sinks 100 ps, block pin to each partition pin 280 ps, partition pin to its flops 250 ps
   * - ``timing_lanes.tcl``
     - spread of each strobe at its lane's capture flops, and each write port's data minus its forwarded clock's falling edge at the pins, at SS and FF
     - spread 25 ps, window ±60 ps at the block and ±50 ps at the partition
   * - ``timing_gray.tcl``
     - for each Gray write pointer bus, the latest arrival at any bit's first synchronizer stage ``D`` pin minus the earliest at any bit, and each bit's delay from its launch flop's clock pin to that pin, at SS and FF
     - skew 400 ps, delay 888.9 ps
   * - ``timing_slew.tcl``
     - slew at every pin of the clock networks and at the clock ports, in every mode and corner
     - the constraints' clock-path limit where they set one, otherwise Liberty's

A partition pin's arrival is taken at the cell inputs right behind it (the pin buffer), and the partition's figure is its latest flop less that arrival. The partition timed alone is held to that figure and to the spread, since the other two bars are the block's. Spread is the latest minus the earliest late arrival. Data minus clock compares the latest data with the earliest clock, and the earliest data with the latest clock, with the clock path common to both credited and without the clock uncertainty, which the constraints' window also holds. The Gray pointer skew compares late with early arrivals and so carries the derates of both. Where the constraints set no clock-path limit, the slew script says so in its report and holds every pin to its own Liberty ``max_transition``, or else to its library's ``default_max_transition``, which is taken for input pins too. The sign-off command's own clock slew bound is not repeated here.

Running
-------

``make signoff-timing`` runs all five scripts on both levels and goes on past a failure, so that every report is written, then fails if any did. The inputs are make variables that default to the files of each level's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHANNEL_NETLIST``
     - ``build/signoff/dte_channel/layout/final.v``
   * - ``CHANNEL_SPEF_SS``, ``CHANNEL_SPEF_FF``
     - ``build/signoff/dte_channel/parasitics/SS.spef``, ``FF.spef``
   * - ``TOP_NETLIST``
     - ``build/signoff/dte/layout/final.v``
   * - ``TOP_SPEF_SS``, ``TOP_SPEF_FF``
     - ``build/signoff/dte/parasitics/SS.spef``, ``FF.spef``

Every session runs anew, so no figure outlives its inputs. A session whose input is missing stops before the timer starts and names the file. Sessions and reports go to ``build/signoff_timing/<level>``, with ``lanes.csv`` beside the lane report. The lane script of the level named by ``HAND_OFF_LEVEL`` (``dte`` by default) writes the Hand-off table chapter (``doc/hand_off_table.rst``). Targets of the form ``timing-<level>-<figure>`` run one script.

``make check-signoff-timing-fails`` runs each script once on a bad input from ``tests/signoff_bad``, on the partition's files, and passes only if the script ends over its bar and its report holds the failure that the input's ``expected.txt`` names.

.. list-table::
   :header-rows: 1

   * - bad input
     - change to the partition's routed timing
     - expected failure
   * - ``timing_slack``
     - the clock-to-output delay of ``u_core_reset.quiesce`` set to 900 ps
     - setup from that flop, ``core_clk`` to ``core_clk``
   * - ``timing_tree``
     - 150 ps on the clock wire of that flop
     - spread over 100 ps
   * - ``timing_lanes``
     - 100 ps on the wire of ``wr_dq[20]``, and 40 ps on the clock wire of one lane 2 capture flop
     - lane 1 outside its window, lane 2 strobe spread over 25 ps
   * - ``timing_gray``
     - 450 ps on the wire from lane 3's pointer bit 2 to its first stage
     - lane 3 skew over 400 ps
   * - ``timing_slew``
     - a clock-path transition limit of 30 ps on every clock
     - a pin over the constraints' limit
   * - ``timing_missing``
     - a block netlist that is not there
     - the session stops and names the file

Results
-------

Partition
~~~~~~~~~

The partition was timed on the netlist and parasitics of its whole sign-off run (SHA-256 ``df8cb2c72ae202a0`` and ``cb684364c8e690ae``, the same file at both corners, since ASAP7 has one set of extraction rules). The constraints were those of the working tree at the time, which were being changed for the shift mode (functional and shift files of the partition ``0949692e523d7022`` and ``b890fffc45188931``, of the block ``e8d02e80089e1f83`` and ``57eccc48880ee4a7``).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bar
   * - setup and hold WNS, func
     - +1.4 ps, +6.3 ps
     - +17.3 ps, +5.4 ps
     - 0
   * - setup and hold WNS, shift
     - +1819.7 ps, -97.1 ps (125 endpoints)
     - +2139.0 ps, -63.7 ps (732)
     - 0
   * - pin to flops, ``core_clk``
     - 276.0 ps
     -
     - 250 ps
   * - spread, ``core_clk``
     - 28.1 ps
     -
     - 100 ps
   * - strobe spread, worst lane
     - 2.1 ps
     - 2.3 ps
     - 25 ps
   * - write data minus clock, worst lane
     - -33.7 to +23.6 ps
     - -18.3 to +7.7 ps
     - ±50 ps
   * - Gray pointer skew, worst lane
     - 87.9 ps
     - 42.1 ps
     - 400 ps
   * - Gray pointer delay, worst bit
     - 167.4 ps
     - 79.1 ps
     - 888.9 ps
   * - clock-path slew, highest (shift mode)
     - 136.1 ps
     - 116.5 ps
     - Liberty's 320 ps

The slack script fails on hold in the shift mode, at scan inputs and synchronizer hops, and the clock tree script fails on the partition's insertion, 26 ps over its budget. The constraints set no clock-path slew limit. The highest clock slew is at the ``scan_clk`` inputs of the clock muxes.

Block
~~~~~

The block has no routed database yet, so its flat figures are not measured. The sessions of ``dte`` stop on the missing ``build/signoff/dte/layout/final.v``.

To try the flat sessions, the block was also timed once on its unfinished detailed route (``5_2_route_failed.def``, 2,853 routing violations), extracted with connection faults allowed, with the partition's sign-off files above. These figures are no sign-off figures. Linked flat, the run found 46,720 ``core_clk`` sinks, of which 16 are SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bar
   * - setup and hold WNS, func
     - -68.1 ps (168 endpoints, ``core_clk``), -13.7 ps (576, lane 3 of every channel)
     - +27.3 ps, +5.9 ps
     - 0
   * - setup and hold WNS, shift
     - -6.6 ps (1), -2199.3 ps (1,920)
     - +173.4 ps, -2327.3 ps (2,188)
     - 0
   * - latest ``core_clk`` sink, spread
     - 394.8 ps, 53.2 ps
     -
     - 595 ps, 100 ps
   * - block pin to partition pins
     - 115.9 to 118.2 ps
     -
     - 280 ps
   * - partition pin to flops, worst copy
     - 277.7 ps
     -
     - 250 ps
   * - write data minus clock, worst of 16 lanes
     - -33.8 to +23.7 ps
     - -18.3 to +7.7 ps
     - ±60 ps
   * - strobe spread, Gray pointer skew, worst
     - 2.1 ps, 96.3 ps
     - 2.3 ps, 47.4 ps
     - 25 ps, 400 ps

In this trial the worst setup paths cross a partition pin, from ``u_sequencer.walker_read_valid`` of a partition to the walker's write address in the block, and miss by up to 68.1 ps at SS, which neither level's sign-off sees. The read data of lane 3 of every channel misses hold at SS by up to 13.7 ps between the block pins and the capture flops. In the shift mode the largest misses are clock gating checks at the block's own clock muxes, whose ``core_clk`` and ``ring_clk`` inputs the block's shift constraints time as data inputs. Those constraints exempt the muxes as the loads of the ``scan_clk`` port, but in this route a buffer stands between the port and the muxes. Hold on the read data of lane 3 of channel 3 follows (up to -173 ps). All of these are to be checked again on a routed block.

Not measured
------------

* The block's flat figures, until its routed database and sign-off files exist.
* The typical corner, whose parasitics the scripts do not read.
* Whether every net that crosses a partition pin is annotated from both files. The sessions do not count unannotated nets, and the place-and-route tool's log is not read.
* The flat parts of the scripts (the partition copies and the flat constraint files) on a bad input, since the bad inputs change the partition alone.
