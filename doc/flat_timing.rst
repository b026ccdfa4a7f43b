Timing across the levels
========================

The sign-off command times ``dte`` on the Liberty views of ``dte_channel``, so the block's slack leaves out every path inside the four partition copies, and its clock figures count only the block's own registers. The scripts in ``scripts/signoff`` whose names start with ``timing_`` time the die flat instead: the block's final netlist linked with the partition's, each level's extracted parasitics, and the committed constraints of each mode. They run in the place-and-route tool, which takes OpenROAD's Tcl, with four threads. The partition is timed alone by the same scripts, as the first level of the hierarchy and as the reference for the flat figures.

Sessions
--------

A session loads one corner and one mode. It reads the kit's LEF and its SS or FF Liberty at the releases that sign-off reads (RVT, LVT and SLVT), the partition's netlist and, for ``dte``, the SRAM's LEF and typical view and the block's netlist, linked with the module hierarchy kept. The block's parasitics are read first and the partition's after them, once for each copy with the copy's instance name as path, which joins the two files' parts of every net that crosses a partition pin. The level's constraints are then read with ``clock_tree_built`` set, every clock is propagated, and the file that holds the ports is read again, so that the output loads of the constraints are timed.

The block's constraints carry only the ring crossings, because the strobe crossings lie inside the partition (Timing constraints chapter, section Crossings). A flat session of ``dte`` therefore adds the partition's own exceptions under each copy's name. Exceptions on the partition's ports are not repeated, since the block's constraints on the ports that feed them time the same paths from the block pins. In the shift mode the block's constraints start clocks at the partition pins, because the views clock their registers from those pins. Flat, every partition register runs on ``scan_clk`` from the partition's own ``scan_clk`` pin, and the functional clock inputs that the partition holds at 0 stop those clocks at the first cells behind the pins.

The copy's ``core_clk`` pin must be held as well. It takes the block's ``core_clk`` port, which the mode holds low, and the block's shift constraints bring a copy of ``scan_clk`` there from that port for the views. In release 1.2 the top fed it from its own core clock mux, so the partition's core clock mux saw ``scan_clk`` at both inputs. While ``scan_mode`` is 1 the mux passes only its scan input, but its synthesized form keeps a consensus term whose timing arc from the ``core_clk`` input is a clock path to the timer. Left open, that path clocked every core register of a copy 36 to 47 ps early at SS and 11 to 21 ps early at FF. Most of the flat shift-mode hold misses of release 1.0 came from this path (section Shift-mode hold). The top's ring clock mux has the same arc. Through it the input delay of ``ring_clk`` reaches the clock pins of the top's 135 ring registers as a ``scan_clk`` arrival of about 3,040 ps at SS, which ``at_mean_arrival`` in the place-and-route tool counts into the mean that every port budget starts from. The flat file therefore holds ``ring_clk`` at the block's port too. The block's own shift constraints cannot, since the copies of ``scan_clk`` that the views need start on the same net.

A session stops before any measurement when a register takes no clock, and names the first one, because none of that register's paths would be timed. A case analysis on the wrong pin would stop a copy's scan clock in this way.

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
     - held at 0 at the cells behind the copy's pins, and ``ring_clk`` at the block's port, ahead of the block's constraints

The flat forms stand in ``timing_flat_func.sdc`` and ``timing_flat_shift.sdc``, which repeat the partition's constraints and must be changed with them.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - measured
   * - func
     - SS, FF
     - slack, clock tree, lanes, Gray pointers, clock slew
   * - shift
     - SS, FF
     - slack, clock tree, clock slew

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
     - ``core_clk`` rising edge at SS and FF at every register, clock gate and SRAM clock pin (``rclk`` and ``wclk``), counted from the edge at the port with the port's driving cell
     - latest 595 ps, spread over all sinks 100 ps, block pin to each partition pin 280 ps, partition pin to its flops 250 ps; the specification sets them at SS, and the same bars hold at FF
   * - ``timing_tree.tcl`` in the shift mode
     - ``scan_clk`` rising edge at SS and FF at every register and SRAM clock pin of both levels, counted from the edge at the ``scan_clk`` port
     - spread over all sinks 100 ps, the core clock's skew, at both corners
   * - ``timing_lanes.tcl``
     - spread of each strobe at its lane's capture flops, and at the block each write port's data minus its forwarded clock's falling edge at the pins, at SS and FF
     - spread 25 ps, window ±60 ps
   * - ``timing_gray.tcl``
     - for each Gray write pointer bus, the latest arrival at any bit's first synchronizer stage ``D`` pin minus the earliest at any bit, and each bit's delay from its launch flop's clock pin to that pin, at SS and FF
     - skew 400 ps, delay 888.9 ps
   * - ``timing_slew.tcl``
     - slew at every pin of the clock networks and at the clock ports, in every mode and corner
     - the constraints' clock-path limit where they set one, otherwise Liberty's

The block launches every write lane from its own flops and forwarded clock stages in the rows above the partitions, so the write half of the lane script runs at ``dte`` only. The partition's ``wr_dq`` and ``ca`` are registered outputs into those flops, held to the partition's output budget by the slack script. The lane script stops if the partition's constraints define a forwarded clock, and the judge refuses write rows from a partition's session. The block's launch flops are top registers on ``core_clk`` and count in the tree script's ``top`` group.

A register counts as a ``core_clk`` sink only where ``core_clk`` is among the clocks at its clock pin. The timer's register search for a clock also returns the registers that the clock reaches only through a mux input held by case analysis. Flat, that is every register of both levels, the strobe and ring registers of the partitions included, whose arrivals are those of their own clocks (late arrivals of 121.2 to 133.8 ps at the strobe registers and 268.3 to 313.5 ps at the ring registers at SS). A partition pin's arrival is taken at the cell inputs right behind it (the pin buffer), and the partition's figure is its latest flop less that arrival. The clock gates of both levels form a group of their own, which counts in the latest sink and the spread but not in a partition's pin to flops figure. A clock gate is a sink where its output carries ``core_clk`` on. The top's five scan gates, which only ``scan_mode`` opens, pass nothing in the functional mode, where the constraints hold their outputs, so the report lists them apart with their arrivals (211.3 to 254.7 ps at SS in run 21) and leaves them out of the figures. A gate whose output is free counts, whatever its cell (Design review chapter, finding MG2). In the shift mode ``scan_en`` holds every clock gate open, so no gate gates ``scan_clk`` and all are listed apart, and ``scan_clk`` is held only to the spread, since the insertion bars are the core clock's. Every register of both levels takes ``scan_clk`` in that mode, the strobe and ring registers behind their own muxes included (Specification, section Clocks), and the script stops if a partition's ``scan_clk`` pin takes no rising edge. The partition timed alone is held to that figure and to the spread, since the other two bars are the block's. Spread is the latest minus the earliest late arrival. Data minus clock compares the latest data with the earliest clock, and the earliest data with the latest clock, with the clock path common to both credited and without the clock uncertainty, which the constraints' window also holds. The Gray pointer skew compares late with early arrivals and so carries the derates of both. Where the constraints set no clock-path limit, the slew script says so in its report and holds every pin to its own Liberty ``max_transition``, or else to its library's ``default_max_transition``, which is taken for input pins too. The sign-off command's own clock slew bound is not repeated here.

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

Every session runs anew, so no figure outlives its inputs. A session whose input is missing stops before the timer starts and names the file. Sessions and reports go to ``build/signoff_timing/<level>``, with ``lanes.csv`` beside the lane report. The block's lane script writes the Hand-off table chapter (``doc/hand_off_table.rst``). The partition's sessions hold no write lanes, and the judge does not write the table from them. Targets of the form ``timing-<level>-<figure>`` run one script.

``make check-signoff-timing-fails`` runs each script once on a bad input from ``tests/signoff_bad``, on the partition's files, and passes only if the script ends over its bar and its report holds the failure that the input's ``expected.txt`` names. The inputs whose names start with ``flat_`` change the flat shift-mode session of ``dte`` at SS instead, on the files of both levels, and pass only if the slack script does not pass and its report or the session's log holds the named failure. Those whose names start with ``top_`` change the functional session of ``dte`` at SS, or its shift-mode session where the name goes on with ``shift_``, and must fail the tree script. Those whose names start with ``block_`` change the functional session of ``dte`` at SS and must fail the script that the rest of the name gives. The write lanes' bad input is one of these, since only the block has write lanes.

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
     - spread over 100 ps and partition pin to flops over 250 ps, with that flop as the latest sink and the 74 clock gates counted
   * - ``timing_lanes``
     - 40 ps on the clock wire of one lane 2 capture flop
     - lane 2 strobe spread over 25 ps
   * - ``timing_gray``
     - 450 ps on the wire from lane 3's pointer bit 2 to its first stage
     - lane 3 skew over 400 ps
   * - ``timing_slew``
     - a clock-path transition limit of 30 ps on every clock
     - a pin over the constraints' limit
   * - ``timing_missing``
     - a block netlist that is not there
     - the session stops and names the file
   * - ``flat_shift_hold``
     - 300 ps in the buffer behind ``u_channel1``'s ``scan_clk`` pin
     - shift-mode hold fails at the block's outputs, since the register nearest the block's mean scan clock arrival, from which the ports' budgets count, is then a late register of ``u_channel1`` (-244.4 ps at SS in run 40; in run 25, where that register stayed outside the copy, hold failed from ``scan_in`` into ``u_channel1``'s scan inputs, up to 112.6 ps)
   * - ``flat_unclocked``
     - ``u_channel1``'s ``scan_clk`` pin held at 0 behind the pin
     - the session stops and names a register of ``u_channel1`` that takes no clock
   * - ``top_tree_held``
     - the outputs of the top's five scan gates freed and their test enables held at 1 in the block's functional session, as a stuck test enable would open them (freeing ``scan_mode`` instead, as up to release 1.2, also sends its input delay through the core clock mux)
     - spread over 100 ps, with a scan gate as the earliest sink
   * - ``top_shift_tree``
     - 150 ps on the scan clock wire into ``u_channel1``'s scan clock pin, from the last delay cell behind its scan gate, in the block's shift-mode session
     - ``scan_clk`` spread over 100 ps, with a register of ``u_channel1`` as the latest sink
   * - ``block_lanes``
     - 100 ps on the wire from the block's port driver to ``ch1_wr_dq[20]``, in the block's functional session
     - ``ch1_lane1`` outside its window

Results
-------

The figures are those of run 13, on the netlists and parasitics of the whole sign-off runs 11 and 12. Every figure has been taken again since with each release. In release 1.2 (run 24) every one is within its bar: flat setup +0.6 ps and hold +10.0 ps at worst in the functional mode, shift-mode hold +1.8 ps at FF, a ``core_clk`` spread of 68.5 ps over the block and a ``scan_clk`` spread of 98.0 ps over both levels. In release 1.3 (run 26), with the partitions' ``core_clk`` pins on their own branch, flat setup is +4.0 ps and hold +10.0 ps at worst in the functional mode, shift-mode hold +3.6 ps at FF, the ``core_clk`` spread 77.5 ps over the block and the ``scan_clk`` spread 95.7 ps over both levels. The layouts of the RTL repairs (run 37) missed two bars, a ``core_clk`` spread of 111.2 ps and a ``scan_clk`` spread of 145.7 ps at SS; with the top's tree balanced on global routes and the ring's scan gate placed by the shift mode's arrivals, run 40 reads flat setup +3.6 ps and hold +6.5 ps at worst in the functional mode, shift-mode hold +6.3 ps at FF, a ``core_clk`` spread of 71.9 ps at SS and 62.9 ps at FF and a ``scan_clk`` spread of 90.0 ps at SS and 69.0 ps at FF (Floorplan and power grid chapter, section Top clock tree). The tree script has taken both modes at FF as well since run 28, on the layout of release 1.3: ``core_clk`` reaches the partitions' pins at 138.8 to 142.3 ps, a partition's flops at most 159.3 ps after its pin, and its latest sink, an SRAM ``rclk``, at 311.4 ps, with a spread of 54.4 ps over the block (40.9 ps in the partition alone); ``scan_clk`` spreads 62.5 ps over the registers of both levels (43.9 ps in a partition), the partitions' registers 7 to 25 ps behind the top's on average, against 26 to 52 ps at SS, since the delay stages that set the lag were sized at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bar
   * - partition alone, setup and hold WNS, func
     - +1.1 ps, +2.5 ps
     - +17.6 ps, +16.3 ps
     - 0
   * - partition alone, setup and hold WNS, shift
     - +1670.6 ps, +39.4 ps
     - +2045.1 ps, +3.3 ps
     - 0
   * - flat, setup and hold WNS, func
     - -186.1 ps (507 endpoints), +12.4 ps
     - +27.6 ps, +13.2 ps
     - 0
   * - flat, setup and hold WNS, shift
     - +74.3 ps, -174.7 ps (1,195 endpoints)
     - +228.1 ps, -100.7 ps (1,881)
     - 0
   * - latest ``core_clk`` sink, spread over 47,016 sinks with the clock gates
     - 418.4 ps, 157.3 ps
     -
     - 595 ps, 100 ps
   * - the same over the 46,720 flops and SRAM clock pins alone
     - 418.4 ps, 51.5 ps
     -
     -
   * - block pin to partition pins
     - 147.4 to 150.5 ps
     -
     - 280 ps
   * - partition pin to flops, worst copy
     - 245.5 ps
     -
     - 250 ps
   * - write data minus clock, worst of 16 lanes
     - -37.6 to +24.0 ps
     - -19.3 to +7.4 ps
     - ±60 ps
   * - strobe spread, worst of 16 lanes
     - 2.1 ps
     - 2.2 ps
     - 25 ps
   * - Gray pointer skew and delay, worst lane
     - 86.6 ps, 166.8 ps
     - 40.2 ps, 78.1 ps
     - 400 ps, 888.9 ps
   * - clock-path slew, highest (shift mode at SS)
     - 141.9 ps
     - 136.1 ps
     - Liberty's 320 ps, the constraints set none

The flat setup misses at SS are the trim codes ``ch<c>_rd_trim`` (up to 186.1 ps) and the paths from each partition's ``u_sequencer.walker_write_valid`` into the walker (up to 161.7 ps). The top's sign-off, timed on the partitions' views, sees neither; the views' clock-to-output arcs of these pins read up to about 170 ps shorter than the flat paths, and the cause was not found. The flat hold misses in the shift mode are at the block outputs that the partitions drive, where the partitions' registers take ``scan_clk`` well ahead of the top's, and up to 5.7 ps at the top's power-on reset synchronizers. The write lanes, which the top's sign-off reads up to 17 ps short through the views, are inside their window flat. All of these stand in ``signoff/pending``.

The clock tree figures were taken again once the clock gates were counted, on the same inputs. The spread of 157.3 ps misses the bar of 100 ps. The 296 clock gates, 74 in each partition copy, sit a level or more above the flops that they clock, so they arrive from 261.1 ps on, 105.8 ps ahead of the earliest flop. The partition alone spreads 131.1 ps, against 25.3 ps over its flops, and misses the bar too.

Clock figures of sign-off
-------------------------

Sign-off reports a clock latency of 541.9 ps and a clock skew of 128.0 ps for the top (run 12), against the tree script's 418.4 ps and 51.5 ps (run 13). The figures count different clocks, pins and arrivals. Each was reproduced to 0.1 ps, sign-off's in a session of its own on its layout database, its SS parasitics, the partition view that run 12 read and the block's constraints, pin by pin against its own list of sinks.

For every clock in every mode and corner, sign-off takes each register clock pin of the top and its active edge, and sets the pin's latency midway between the early and the late arrival of that edge. The partition pins and the SRAM clock pins are macro pins and are left out, and so are clock gates. The clock latency is the largest mean of these latencies and the clock skew the largest spread. Both come from ``scan_clk`` in the shift mode at SS, where the scan clock reaches all 6,400 register clock pins of the top through the core and ring clock muxes. For ``core_clk`` in the functional mode at SS the same measure gives a mean of 368.4 ps over 6,264 flops, which the clocks check reports with its port skew, and a spread of 15.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - tool
     - clocks
     - sinks
     - corner
     - derates
     - value
     - run
   * - clock latency
     - sign-off
     - ``scan_clk``, shift mode
     - 6,400 register clock pins of the top, the lockup latch on its falling edge
     - SS
     - midway between early and late
     - 541.9 ps, mean
     - 12
   * - clock skew
     - sign-off
     - ``scan_clk``, shift mode
     - the same 6,400
     - SS
     - midway between early and late
     - 128.0 ps
     - 12
   * - mean arrival
     - sign-off
     - ``core_clk``, functional mode
     - 6,264 flops of the top
     - SS
     - midway between early and late
     - 368.4 ps, spread 15.6 ps
     - 12
   * - latest sink, spread
     - ``timing_tree.tcl``
     - ``core_clk``, functional mode
     - 46,720, the top's 6,264 flops, 40,440 partition flops and 16 SRAM clock pins
     - SS
     - late, 5%
     - 418.4 ps, 51.5 ps
     - 13
   * - latest sink, spread
     - ``timing_tree.tcl``
     - ``core_clk``, functional mode
     - 47,016, the 46,720 above and 296 clock gates
     - SS
     - late, 5%
     - 418.4 ps, 157.3 ps
     - ``make timing-dte-tree`` on the inputs of run 13

Both take the wires of sign-off's own extraction, sign-off the block's alone with the partitions as views and the tree script both levels flat. Neither holds the clock uncertainty, which enters only the checks. Both count from the clock's edge at its port, where each clock is also defined. The port's driving cell sets the slew at the port and adds no delay of its own, so the arrival at the port is 0. The tree script counts the rising edge, which is the active edge of every ``core_clk`` sink, since no latch takes ``core_clk``. The inverters that drive the forwarded write clocks are loads of the tree but clock no register, and the lane script judges them.

The two latencies are related as follows, all at SS.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - sign-off's clock latency, ``scan_clk`` over the top's 6,400 register clock pins
     - 541.9
   * - the 136 registers of the ring tree left out, which ``scan_clk`` reaches at 423.8 to 454.8 ps
     - 543.8
   * - ``core_clk`` in place of ``scan_clk``, whose path from its port to the core clock mux is 175.4 ps longer at every flop
     - 368.4
   * - the partitions flat in place of their views
     - 370.1
   * - the late arrival in place of the midpoint
     - 401.5
   * - the latest flop of the top in place of the mean
     - 410.2
   * - the latest sink of both levels, an SRAM ``rclk``
     - 418.4

The skew of 128.0 ps lies between the ring tree's lockup latch ``scan_lockup_32_0`` at 423.8 ps on its falling edge and the core tree's latest flop at 551.8 ps. The core tree's flops spread 15.6 ps in the shift mode as in the functional one. The tree script's 51.5 ps runs from a flop of ``u_channel0`` at 366.9 ps to an SRAM ``rclk`` at 418.4 ps.

The derates nearly cancel in sign-off's midpoint, which moves by less than 1 ps when they are set to 1.0. The early and late arrivals at the top's flops still differ by about 23 ps without them, because ``core_clk`` reaches the top's synthesized clock mux at two inputs from different leaf buffers, and the early path takes one and the late path the other. The late arrival that the tree script reads carries the later input and the 5% late derate.

The tree script reads each pin's arrival properties, which hold data arrivals as well as the clock's. In the functional mode they equal the clock's own arrivals at all 47,016 sinks. In the shift mode they do not, because ``core_clk`` and ``ring_clk`` are data inputs there with an input delay of 2,000 ps, and their arrivals pass the clock muxes to the register clock pins. Sign-off reads the clock's own paths alone.

Shift-mode hold
---------------

In the shift mode every port of ``dte`` is budgeted against the mean arrival of ``scan_clk`` at the registers, with a minimum of 0 (Timing constraints chapter, section Block port budgets). ``at_mean_arrival`` turns that mean into the clock arrival at the register nearest it. Sign-off counts the top's own registers only, since it times the partitions as views, and reads a mean of 665.5 ps at SS. Flat, the registers of both levels count, and the mean is 701.7 ps at SS and 401.5 ps at FF. The flat timer launches an input at the reference register's early arrival and credits no clock path that the reference shares with the capturing register. It captures an output at the reference's late arrival, less the clock path that the reference shares with the output's launch flop. The sign-off's hold reports show the reference's early arrival on the output side, without a credit.

The flat shift-mode hold on the layouts of release 1.0 is given below, with the ``core_clk`` and ``ring_clk`` inputs of the clock muxes open as in that release and held as in section Sessions. Each entry is the worst slack and the number of failing endpoints.

.. list-table::
   :header-rows: 1

   * - endpoints
     - SS, muxes open
     - SS, held
     - FF, muxes open
     - FF, held
   * - ``ch*_wr_dq`` from the write lanes' launch flops
     - -55.9 ps, 216
     - -9.5 ps, 144
     - -36.1 ps, 216
     - -12.8 ps, 198
   * - ``ch*_ca`` from the same flops
     - -51.1 ps, 75
     - -4.7 ps, 50
     - -32.1 ps, 75
     - -8.8 ps, 50
   * - ``ch*_wr_clk``, the forwarded clocks
     - -48.6 ps, 12
     - -2.2 ps, 4
     - -29.8 ps, 12
     - -6.5 ps, 8
   * - ``ch*_rd_dq`` into the read lanes' capture flops
     - -45.9 ps, 2,297
     - -8.9 ps, 100
     - -33.6 ps, 2,304
     - -19.1 ps, 1,337
   * - ``scan_in`` into the partitions' scan inputs
     - -30.8 ps, 3
     - met
     - -24.6 ps, 7
     - -5.5 ps, 2
   * - host inputs into the top's registers
     - met
     - met
     - -1.9 ps, 3
     - met
   * - all
     - -55.9 ps, 2,603
     - -9.5 ps, 298
     - -36.1 ps, 2,617
     - -19.1 ps, 1,595

In this mode the write lanes' launch flops are not clocked ahead of their copy. Midway between early and late, the 97 flops of each copy arrive on average 1.2 ps ahead of the copy's other core registers at SS and 0.9 ps ahead at FF. Their outputs miss because the path from the flop's clock pin to the block pin is short, while the early arrival that launches it lies well ahead of the flop's mean arrival. For ``ch1_wr_dq[30]`` the path takes 70.6 ps at SS and 40.1 ps at FF, and the early arrival lies 64.1 ps and 36.1 ps ahead. These are misses of the layout against the block's budget. With every port delay set against the clock's edge plus the flat mean, so that the reference carries no derate, the lanes still miss by up to 5.3 ps at SS and 11.4 ps at FF. Against the mean of the top's registers, as sign-off counts it, they meet.

The input misses come from the reference alone. With the port delays set against the flat mean in the same way, every input meets at both corners. The read lanes' capture flops are scan flops, which take no data input while ``scan_en`` is 1, so these paths carry no data in this mode.

The register nearest the mean changes with small changes of the timing, and an output's credit depends on whether that register lies in the same copy as the output's launch flop. At FF, ``ch3_wr_dq[30]`` meets by 19.1 ps with a credit of 67.2 ps, and ``ch1_wr_dq[30]``, the same path in another copy, misses by 12.8 ps with a credit of 29.6 ps.

The layout answered both. Each write lane port had a chain of three port cells at the top, which added about 28 ps at FF to every write lane output, the data and the forwarded clock alike, and each scan input's port buffer is a delay cell. Since the launch flops moved to the top, each write port and forwarded clock takes one ``HB3xp67`` delay cell ahead of its driver in place of that chain (Timing constraints chapter, section Write lanes launched at the top). The flat shift constraints give the copies' scan data inputs the partition's hold exception from every start point, since no data input is captured in this mode. On the layouts of run 20 flat shift-mode hold is met, +29.5 ps at SS and +3.8 ps at FF.

Not measured
------------

* The typical corner, whose parasitics the scripts do not read.
* Whether every net that crosses a partition pin is annotated from both files. The sessions do not count unannotated nets, and the place-and-route tool's log is not read.
* The flat functional constraints (``timing_flat_func.sdc``) on a bad input, since the flat bad inputs change the shift mode only.
