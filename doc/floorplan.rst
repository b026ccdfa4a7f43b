Floorplan and power grid
========================

The block is built in two levels. Each of the four partitions ``u_channel0`` to ``u_channel3`` is one hardened ``dte_channel``, and the top ``dte`` places them in a row along its north edge, above a strip that holds the transpose buffer, the crossbar, the walker, the lock table and the host ports. Data enters from the TSV field at the north edge and from the host at the south edge, so each level is laid out so that its data flows north to south.

The flow runs in stages, and each stage saves its database and a DEF under ``build/<level>/flow/``.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - ``1_floorplan``
     - die and core from the netlist, pins, macros, taps, power grid
   * - ``2_scan``
     - flip-flops swapped for scan flip-flops
   * - ``3_1_global_place``
     - timing-driven global placement
   * - ``3_2_scan_stitch``
     - scan chains stitched by location, lockup latches
   * - ``3_place``
     - design repair, setup repair, detailed placement, timing report at SS
   * - ``4_1_cts``
     - clock gate copies, clock trees, scan chains built again in the order of the tree, repair at SS and FF
   * - ``4_cts``
     - shift-mode hold repair
   * - ``5_1_global_route``, ``5_2_route``
     - global routing and its repair, detailed routing, hold repair on extracted wires, fill
   * - ``views``
     - abstract LEF and SS, TT and FF Liberty of the placed partition, for the top

A stage is stamped with a hash of its inputs (scripts, settings, netlist, constraints and the stamp of the stage before it). The build folder is kept between checkouts, so a stage reruns only when the content of its inputs changes. A change to ``place.tcl`` reruns ``3_place`` alone, while a new netlist or a change to the settings reruns every stage. The settings of each level stand in ``flow/<level>/settings.tcl``, grouped by stage.

Partition
---------

Size
~~~~

The core is sized from the synthesized netlist. Every ``DFFHQN`` flip-flop is counted as the ``SDFH`` scan flip-flop that replaces it, and the core area is the cell area divided by the starting utilization of 62%. The height is 1.2 times the width, which keeps four partitions and their channels within the planned block width. The width is rounded to the 0.054 um site and the height to an even number of 0.27 um rows. A margin of 1.08 um on every side holds the pins clear of the rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area with scan flip-flops
     - 5,423 um2
   * - core
     - 85.374 x 102.600 um
   * - die
     - 87.534 x 104.760 um
   * - starting utilization
     - 61.9%
   * - utilization after placement
     - 65%

These figures are those of the netlist at RTL freeze (write FIFO depth 8). At depth 8 the partition's cells take 5,423 um2 rather than the first sizing's 6,200 um2, so the block is about 379 x 169 um rather than 400 x 165 um.

The outline is frozen at RTL freeze: the partition is 87.534 x 104.760 um, 9,170.1 um2, against the sign-off goal of at most 9,171 um2, and it is no longer sized from the netlist. The goal is this outline rounded up to the next um2. A later RTL change must fit inside it, at a higher utilization.

Pins
~~~~

All signal pins are on M5 at the north and south edges, one to a track. The TSV pins lie on the north edge in four windows of a quarter of the width each, lane 0 at the west end. Within a window the pins are in this order, spread evenly:

.. list-table::
   :header-rows: 1

   * - order
     - pins of lane ``l``
   * - 1
     - ``rd_dq[18l+17:18l]``, ``rd_dqs[l]``
   * - 2
     - ``wr_dq[18l+17:18l]``, then one empty slot
   * - 3
     - ``rd_trim[5l+4:5l]``
   * - 4
     - ``ca[24:0]``, in lane 0's window only

A lane's read and write pins are side by side, so its strobe tree, capture FIFO and write output flip-flops stay within a few microns of their pins. The partition has no forwarded clock pins. The slot after each lane's write data is kept free, and the block's ``ch<c>_wr_clk[l]`` port stands above it (section Top, Ports).

The south edge holds, from west to east: the ring inputs, ``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in``, the host path (``req_host_*``, ``wdata_*``, ``rsp_*``), ``core_clk``, ``core_rst_n`` and ``por_rst_n``, the walker path (``req_walk_*``, ``tile_*``), ``scan_out`` and ``ring_so``. The ring thus enters at the west end and leaves at the east end, as it runs through the partitions from west to east at the top.

Placement
~~~~~~~~~

No region or guide is set. The pins alone draw the units into the planned order, as the mean position of each unit's registers shows (y from the south edge, of 119.3 um). The combinational cells, which synthesis leaves without a unit's name, sit between them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mean y (um)
   * - read lanes (``g_lane``)
     - 642
     - 113.3
   * - write launch
     - 168
     - 93.2
   * - read return buffer
     - 2,455
     - 65.8
   * - write FIFO
     - 8,781
     - 55.2
   * - walker path and host stage
     - 2,190
     - 51.8
   * - sequencer
     - 324
     - 10.7

A tap cell stands in every row, every 25 um, with one at each end of every row, so no cell is more than about 13 um from a tap along either well (the kit allows 30 um). The partition has no macros, so no row is cut short.

Routing uses M2 to M6. The global placement runs timing-driven and routability-driven at a target density of 0.68. The design repair after it fixes slew, capacitance and fanout, and a setup repair then aims at 20 ps of slack, about 2% of the period, which is kept for the clock tree and the routes. Hold is repaired after the clock tree.

The write outputs (``wr_dq``, ``ca``) leave the partition from flip-flops of ``dte_write_launch`` and carry an ordinary output budget toward the top's launch flip-flops, so the setup repair takes them like any other path.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - upright straps, VDD and VSS
     - 0.12, 0.072 apart
     - 2.7
   * - M6
     - level straps, VDD and VSS, supply pins
     - 0.288, 0.096 apart
     - 2.7

The supply pins are the full M6 straps, and the top joins them from M7. The partition's share of the IR drop is 1%, or 6.3 mV at 0.63 V. The straps were first laid at a pitch of 5.4 um, sized for an estimate of about 2 uA/um2. The project's own drop analysis then found clusters of adders and XOR gates near the north edge drawing about 11 uA/um2 over 20 x 10 um, which took the partition to 1.45% on VDD and 1.65% on VSS at an estimated 16.8 mW at SS (Power integrity). At a pitch of 2.7 um the M5 straps take 14% of the M5 tracks and the partition still routes without violations; the sign-off command measures 0.27% on its workload at TT (5.6 mW).

Top
---

Size
~~~~

The partitions stand at the north edge of the core, in channel order from west to east, in orientation R0. Their origins lie on a grid of 0.432 um, the least common multiple of the 0.054 um site and the 0.048 um M5 track pitch, so that each partition's M5 pins fall on the top's M5 tracks. The partition pitch is the partition width plus 8.64 um, rounded up to that grid, so the channels between partitions are 8.64 to 9.07 um wide, within the 10 um limit. No row is kept in a channel, which holds wires only.

The strip below the partitions is the higher of two figures, rounded up to an even number of rows:

* the SRAM stack: 33.6 um of SRAM, 1.08 um of keep-out above and below, a crossbar band of 15.12 um and a host band of 8.64 um, together 59.52 um
* the top's cells at a utilization of 55% plus the SRAMs with their keep-outs, spread over the core width

The top's 4,764 um2 of cells (scan flip-flops counted) give 27 um by the second figure, so the SRAM stack sets the strip at 59.94 um.

Above the partitions stand their keep-out of 1.08 um and nine port rows, which hold the write lanes and the other TSV ports' cells (Ports), 3.51 um together, and the die adds the 1.08 um margin above and below, so the die is 170.37 um high.

The die goal of at most 64,700 um2 is derived from these figures. Four partitions and three channels of 8.802 um give a core width of 376.542 um and a die width of 379.134 um. The strip, the partitions and the die margins take 166.86 um of height, 63,262 um2, and the goal leaves 3.79 um of height above that, room for the partitions' keep-out and at most ten rows. The write lanes need seven rows, and their clock leaves and the other ports' cells two more, so the nine port rows, 3.51 um with the keep-out, give the die of 379.134 x 170.370 um (64,593.1 um2, run 30). The goal then leaves 107 um2, about 0.6 um of width at this height, so the channels cannot be widened toward the 10 um limit within it.

The bands carry the wiring that crosses the stack. The SRAMs block M1 to M4, so over them only M6 runs east to west, while the crossbar and the host ports join all four partitions to the stack and to the west edge. With bands of 8.64 and 5.4 um, global routing asked up to 139% of the routable tracks over the middle of the stack and detailed routing left 2,853 violations (run 09). Bands of 12.96 and 8.64 um, with the pin placement below, routed with none (run 10), until setup was also repaired on the global routes; the extra buffers then left 298 violations on M6 over the stack, and a crossbar band of 15.12 um routed clean again. The core margin is 1.296 um at the sides (a multiple of the 0.432 um grid) and 1.08 um at the top and bottom.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition pitch
     - 96.336 um
   * - channel between partitions
     - 8.802 um
   * - strip height
     - 59.94 um
   * - port rows with the partitions' keep-out
     - 9 rows, 3.51 um
   * - die
     - 379.134 x 170.370 um, 64,593.1 um2

SRAMs
~~~~~

The eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um, pins on the west edge on M4) stand at the centre of the strip as four pairs. The first SRAM of a pair is mirrored (MY), so that its pin edge faces east, toward the second (R0), across a shared channel of 17.28 um. The channel leaves rows of about 15.1 um between the 1.08 um keep-outs, which take taps and the hold buffers that the SRAM inputs need. Pairs stand back to back, 1.08 um apart, with no rows between them. The SRAMs are taken in the order of their instance names, from west to east. The stack is about 139 um wide and is centred on the die. Each SRAM lies on a 2.16 um grid in y, a multiple of both the row height and the M4 track pitch, so that its pins fall on M4 tracks. In x each SRAM is set so that its pins lie midway between two M5 tracks. The pins are 24 nm squares 24 nm from the macro's own M4 rails, and a via dropped onto one from an M5 track breaks the rails' spacing rules. Off the M5 tracks, every pin is reached along M4 from the channel. In run 09 the four SRAMs whose pins happened to lie under an M5 track held most of the violations at the pin edges. The crossbar band between the SRAMs and the partitions is about 15 um high.

Every macro keeps 1.08 um clear of rows on every side. Rows of less than 14 um beside a macro are dropped, since they could not be tapped.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``ch<c>_*`` (TSV lanes, strobes, trim, ``ca``)
     - north, M5
     - each exactly above its pin on partition ``c``, and ``ch<c>_wr_clk[l]`` above the empty slot after lane ``l``'s write data
   * - ``host<c>_*``
     - south, M5
     - spread under partition ``c``
   * - ``core_clk``, ``core_rst_n``, ``por_rst_n``
     - south, M5
     - within 1 um of the centre
   * - ``ring_*``, ``scan_*``
     - west, M4
     - spread over the strip's height

The nine port rows between the partitions' keep-out and the core's north edge hold the top's write lanes and the port cells of the other TSV ports. The write lanes leave the block from the top's own launch flip-flops (``u_lanes0`` to ``u_lanes3``, 97 a channel for the 72 ``wr_dq`` and 25 ``ca`` bits, 388 in all), which take the partitions' registered outputs, and each lane's forwarded clock ``ch<c>_wr_clk[l]`` is the top's core clock inverted. The rows are used as follows, the top row first:

.. list-table::
   :header-rows: 1

   * - row
     - cells
   * - 1
     - lane drivers, ``INVx3`` SLVT, one for each ``wr_dq`` and ``ca`` port, at the port's x
   * - 2
     - a delay cell for each of those ports, ``HB3xp67`` RVT
   * - 3 to 7
     - launch flip-flops, ``SDFHx1`` SLVT, each under its port, in port order, the rows taken in turn
   * - below them
     - the lane leaves, the lane branches' north buffers and the forwarded clocks' first four stages (Top clock tree)
   * - lowest free row under the port
     - port cells of the read lanes, strobes and trim codes, one ``BUFx2`` each, 384 in all

The write lane outputs are built as follows. The forwarded clock's four stages at the lane leaf stand in for the flip-flop's clock-to-output, and its last two cells are the data's own delay cell and driver, placed at the port.

.. list-table::
   :header-rows: 1

   * - output
     - from
     - cells to the port
   * - ``ch<c>_wr_dq``, ``ch<c>_ca``
     - launch flip-flop ``QN``
     - ``HB3xp67``, ``INVx3``
   * - ``ch<c>_wr_clk[l]``
     - lane leaf
     - ``HB1xp67`` SLVT, ``HB1xp67`` SLVT, ``BUFx2`` LVT, ``BUFx2`` LVT, ``HB3xp67``, ``INVx3``

The delay cell is there for the shift mode. A lane output's hold counts from the block's mean scan clock arrival, which the partitions' registers set, flat across the levels (review finding LR2), and the data and the forwarded clock take the same cell, so the lane's window stays where the leaf sets it. The three ``BUFx2`` port cells that each write port and forwarded clock had while the partitions launched the lanes are gone.

The lane cells are placed by script before global placement and fixed, so the scan stitching sees the launch flip-flops where they stand. Each launch flip-flop's output drives only its delay cell, which keeps every bit of a lane at the same load. The scan chain reads the flip-flop behind a ``BUFx2`` tap buffer beside it, which the clock tree stage puts in. The read lane, strobe and trim code port cells are placed by script in the placement stage, each on its port's own M5 track, so that the bits of a lane have the same cell and the same short wires, port to cell to partition pin. A placement blockage keeps every other cell out of the port rows. The port cells, lane drivers and delay cells are kept from repair, and the launch flip-flops too once the clock tree stage has connected their leaves. The strobes get no tree at the top. A port buffer of a trim code placed in the strip below the partitions instead took the code twice across the partition and missed setup by 25 ps (run 17).

Every other port has a port buffer, which is also kept from repair, so that no port meets logic directly. The scan inputs take an ``HB3xp67`` delay cell as their port buffer, since their hold into the partitions' first scan flops also counts from the block's mean scan clock arrival. Flat it missed by 5.5 ps at FF with a ``BUFx2`` (run 20), and by 3.5 ps with an ``HB1xp67`` once the top's repair no longer took delay cells for setup (run 22). The clock ports are left free for their trees.

Routing uses M2 to M7. The partitions block M1 to M6, so only M7 crosses them.

Power grid
~~~~~~~~~~

The strip has the partition's rails and M5 and M6 straps. M7 straps (0.544 um wide, 0.096 um apart, at a pitch of 10.8 um) cross the whole block and carry its supply pins. Over each partition they join the partition's M6 pins in a grid of the partition's own that adds only the M6 to M7 vias. The via arrays that the grid generator puts between M6 and M7 have cuts 34 nm apart, and the kit's cut spacing wants 45 nm, so every M6 to M7 connection gets a cut pitch of 0.078 um.

Each SRAM has its own grid: M5 straps at a pitch of 2.16 um across its M4 supply rails, joined to the strip's M6 straps. That grid has no keep-out of its own, so the rails of the rows next to an SRAM still meet the strip's M5 straps.

The port rows have the core's rails, and the core's M6 pair that runs along them joins them to every M7 strap that crosses them. Each lane runs on M5 from its port through its cells to the partition pin, so an M5 strap of the core's grid may not come within 0.05 um of a lane's track. A strap that would is moved along the rows, with its vias and the M3 and M4 patches of its via stacks, to the nearest place that keeps clear of every lane and of the other straps, in steps of 0.144 um that keep the vias' M3 and M5 shapes on their tracks, within 2 um; it is taken out only where no such place lies near. In the layout of run 30, 58 of the 134 straps stand where the core's grid puts them and the other 76 are moved. In run 17 all M5 straps over the partitions were taken out of those rows, and the sign-off's static analysis found up to 18% of drop at the port cells. With only the straps that the lanes allowed kept in place, it found 1.86% on VDD at the west end of the port rows in run 20, and 2.32% in the first layout of run 30, whose nine rows carry the write lanes' flops and clock leaves and whose west end lay 27 um from the nearest VDD strap.

The top's share of the IR drop is 2%, with 3 mW for each SRAM. The block is fed over its M7 straps, and the sign-off command measures the drop.

Scan flip-flops
---------------

After the floorplan every ``DFFHQNx<n>`` is replaced by the ``SDFHx<n>`` of the same drive and threshold voltage, with its clock, data and ``QN`` on the same nets and its scan enable on ``scan_en``. The kit has no scan flip-flop with an asynchronous set or reset, so the ``DFFASRHQN`` flip-flops of the synchronizers and reset registers stay, and ``build/<level>/flow/reports/scan_swap.txt`` lists them. The scan inputs stay open until the chains are stitched after a first placement.

Scan chains
-----------

The partition has 8 chains, from ``scan_in[k]`` to ``scan_out[k]``. The block has 36: chains 8c to 8c+7 run through partition ``c``, and chains 32 to 35 hold the top's own flip-flops. A level's chains start at the ``scan_in`` bits that no cell reads after synthesis, so the bits that feed the partitions are left alone at the top.

Every scan flip-flop is assigned to the clock root that reaches its clock pin through buffers, the root's ``dte_clock_mux`` and any clock gates. The roots are ``core_clk``, ``rd_dqs0`` to ``rd_dqs3`` and ``ring_clk`` in the partition, and ``core_clk`` and ``ring_clk`` at the top. In shift mode every root carries ``scan_clk``, but through its own tree. The roots are joined, smallest first, into one sequence, which is cut into chains whose lengths differ by at most one flip-flop.

The chains are built twice. Stage ``3_2_scan_stitch`` stitches them after the first global placement, so that the placer sees every scan input wired to a near flip-flop. There the flip-flops of a root are ordered in a snake over bands of height sqrt(2A/n), the mean spacing of its n flip-flops over their area A, running west to east in even bands and east to west in odd ones. The clock gates have no copies yet and the tree does not stand, so that order takes no account of the clock, and on the layouts of release 1.4 only 1,507 of the partition's 10,781 flip-flop hops ran under one gate copy, while 3,963 crossed from one leaf of the tree to another (run 33). The clock tree stage therefore takes the chains apart once the gate copies and the tree stand, together with the lockup latches and the repair buffers that only the chains used, and builds them again in the order of the tree, with the same cut and the same lockup rule. Within a root the leaves are taken in a snake over their centres. Within a leaf its ungated flip-flops come first, then the registers of one gate or gate copy after another, the nearest next, and each group is run nearest first from where the chain stands. A hop that leaves a leaf so runs from a gated flip-flop, whose clock comes late, into the ungated flip-flops of the next leaf, whose clock comes early, which favours hold. The write lanes' launch flip-flops keep their tap buffers (section Ports).

.. list-table::
   :header-rows: 1

   * - level
     - flip-flop hops
     - under one gate copy
     - within one leaf
     - across leaves
     - chain wire
   * - ``dte_channel``, release 1.4 (run 33)
     - 10,781
     - 1,507
     - 5,311
     - 3,963
     - 11.7 mm
   * - ``dte_channel`` (run 34)
     - 10,781
     - 8,162
     - 2,490
     - 129
     - 31.1 mm
   * - ``dte``, release 1.4 (run 33)
     - 6,770
     - 0
     - 5,716
     - 1,054
     - 14.4 mm
   * - ``dte`` (run 34)
     - 6,770
     - 0
     - 6,628
     - 142
     - 11.7 mm

The top has no gate copies, and none of its hops runs between two registers of one gate. In the partition a gate's registers lie among those of other gates, so a chain that finishes one cluster before it starts the next runs 2.9 um a hop on average against 1.1 um in the placement's snake. The scan inputs add that wire to the functional nets of the flip-flops. In a trial of the clock tree stage that was not routed, ordering by leaf alone, with the clusters of a leaf run together, gave 17.2 mm of chain wire and 433 shift-mode hold cells, as many as this order.

Where a chain passes from one root to another, a lockup latch (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_<chain>_<n>``) is inserted. It is clocked by the clock of the flip-flop before it and is transparent while that clock is low, so the bit reaches the next flip-flop half a cycle late and skew between the two trees cannot cause it to be taken one cycle early. A chain's length counts flip-flops only.

The first stages of the Gray pointer synchronizers (``u_pointer_sync.stage1``) have no reset, so they are scanned. Each is followed in its chain by its own second stage, so its output still drives the second stage alone, and a cut between chains that would fall just after a first stage is moved by one flip-flop. The synchronizers with an asynchronous reset are not scanned.

The last flip-flop of a chain drives ``scan_out`` through a ``BUFx2_ASAP7_75t_R``, which keeps the port load off the functional net. The tie cell and buffers that synthesis left on ``scan_out`` are removed. Latches and output buffers are first placed at the flip-flop that drives them and then legalized.

``SDFH`` has only ``QN``, so every flip-flop inverts, and a chain of odd length delivers its input inverted. The chains of the current netlists are:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flip-flops a chain
     - lockup latches
     - roots in chain order
   * - ``dte_channel``
     - 8
     - 1,349 to 1,350
     - 5, all in chain 0
     - ``ring_clk``, ``rd_dqs0`` to ``rd_dqs3``, ``core_clk``
   * - ``dte``
     - 4
     - 1,787
     - 1, in chain 32
     - ``ring_clk``, ``core_clk``

``build/<level>/flow/reports/scan_chains.txt`` gives each chain's length, lockups, inversion, estimated wire length and the roots it passes, and lists every lockup latch with the flip-flops on either side, for the chains of the clock tree stage. ``scan_chains_placement.txt`` beside it gives the same for the first chains.

Shift-mode hold
~~~~~~~~~~~~~~~

Hold on the chains is repaired in the clock tree stage, in a session of its own that reads the shift-mode constraints with the SS and FF libraries and the placement estimate of the wires, so its margin must cover what the routed wires take away. ``make scan-hops`` times every hop of a level at one corner, in the shift mode as that repair loads it, on a stage's estimate or on the sign-off's extraction of the routed DEF, and classes it by the clock it crosses: under one gate copy, within one leaf, across leaves, through a lockup latch, or from a port. It reads the parasitics ahead of the constraints, as the sign-off does, since the scan inputs' delays count from the register whose clock arrives nearest the mean when the constraints are read. ``make scan-hops-summary`` gives the distributions of one table, or with ``HOP_BASE`` the difference of two hop by hop, and ``make check-scan-hops-fails`` shows it failing on a damaged, short or foreign table.

On the layouts of release 1.4 (run 33), at FF:

.. list-table::
   :header-rows: 1

   * - level and hops
     - hops
     - slack before the shift-mode repair, min and median
     - below the old margin
     - sign-off less estimate on one placement, min
   * - ``dte_channel``, under one gate copy
     - 1,507
     - 18.4, 22.4 ps
     - 1,416 below 25 ps
     - -4.8 ps
   * - ``dte_channel``, within one leaf
     - 5,311
     - 7.4, 20.5 ps
     - 4,176
     - -5.8 ps
   * - ``dte_channel``, across leaves
     - 3,963
     - 5.1, 16.0 ps
     - 3,586
     - -6.3 ps
   * - ``dte``, within one leaf
     - 5,716
     - 16.0, 24.7 ps
     - 4,753 below 30 ps
     - -4.6 ps
   * - ``dte``, across leaves
     - 1,054
     - 12.6, 22.8 ps
     - 919
     - -26.0 ps (1st percentile -18.8 ps)

A hop within one leaf keeps about 20 ps at FF before any repair, a scan flip-flop's clock-to-``QN`` less its hold time and the 10 ps hold uncertainty. The shift-mode margins of 25 ps in the partition and 30 ps at the top were set for the scan inputs from the ports, but applied to every hop, so 9,178 of the partition's 10,781 hops and 5,672 of the top's 6,770 took a hold cell for the margin alone. On one placement the sign-off's extraction reads a hop at most 6.3 ps below the estimate in the partition and 4.6 ps within a leaf at the top. Across leaves at the top it reads up to 26 ps below, on hops with long wires between leaves, of which the new order keeps 142. The chains' margin is therefore 10 ps at both levels. The repair runs it over every hop first. With the hold checks from registers taken out, it then repairs the paths from the ports into scan flops' data inputs with the same 10 ps, since those inputs are not captured in the shift mode and only the sign-off's own bar applies, and last the other paths from the ports, the scan inputs among them, with the old margins of 25 and 30 ps, which the flat timing across the levels set (section Clock trees, and Timing across the levels chapter). With the port margin on the data inputs too, a 131 ps hold cell went onto the partition's ``tile_out_ready`` in run 37, where it lengthened the tile handshake.

The shift-mode repair works on the estimate, so it also pads hops that the routed wires would have carried. The top's ECO stage therefore takes out the hold cells of every scan input whose hop keeps 5 ps at both corners on the sign-off's extraction without them, with the routed wires behind the cells counted as gone, which reads low. In release 1.5 (run 36) that takes 617 of the top's 630 scan hold cells, and the shift mode keeps +6.6 ps of hold with both corners loaded, where it read +10.2 ps before. Repairing hold in the same session instead, on those parasitics, padded every hop to 17.8 ps with 4,640 cells for a single miss of 3.4 ps at a scan input's port cell (run 35), so the step only removes cells. The partition has no ECO stage and keeps its 36 scan hold cells.

The routed layouts of run 34, before that removal, confirm the margin at FF on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - level
     - least hop slack
     - scan inputs from ports
     - sign-off less the clock tree stage's estimate, min
   * - ``dte_channel``
     - +10.0 ps (across leaves), +11.1 ps (within a leaf), +12.3 ps (under one gate copy)
     - +5.0 ps
     - -6.1 ps
   * - ``dte``
     - +8.4 ps (across leaves), +13.3 ps (within a leaf)
     - +17.8 ps
     - -32.2 ps, on hops whose neighbours the routing stages changed (1st percentile -5.4 ps)

After the ECO stage's removal the top's hops keep at least +6.6 ps at FF and +23.4 ps at SS on the sign-off's extraction, one corner a session (run 36).

Shift test
~~~~~~~~~~

``make scan-shift-dte_channel`` and ``make scan-shift-dte`` simulate each level's netlist after the clock tree stage (``4_cts.v``), whose chains are final, with the kit's cell models and without delays, from an unknown state. ``scan_mode`` and ``scan_en`` are high, ``scan_clk`` runs at 200 MHz and every other input is held low. Each chain gets its own pseudo-random sequence, shifted for the longest chain's length plus 256 cycles. From the cycle equal to its length, every ``scan_out`` bit must equal the bit shifted in that many cycles before, inverted for a chain of odd length. The run prints PASS or FAIL for each chain and fails on any mismatch, unknown value or simulator error. The block's run places the partition netlist in all four partition instances, so all 36 chains are checked.

``make check-scan-fails`` takes one flip-flop out of its chain in a copy of the partition netlist and passes only if the shift test then fails on exactly that chain.

Hold on the chain's own hops is not judged by the shift test, which has no delays. It is left to the shift-mode timing at sign-off.

Partition views
---------------

The top is placed on an abstract LEF and the SS Liberty view of the placed partition, and sign-off reads the SS, TT and FF views, all written under ``build/dte_channel/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dte_channel.lef``
     - abstract of the placed partition
   * - ``dte_channel_ss.lib``
     - timing model at SS, used by the top's flow and by sign-off as the slow corner
   * - ``dte_channel_tt.lib``
     - timing model at TT, the typical corner
   * - ``dte_channel_ff.lib``
     - timing model at FF, the fast corner

Each Liberty view is written in a session of its own with that corner's kit libraries alone. With several corners loaded, every view would take the slow clock-to-output, which hides hold misses at the top. The kit holds two SIMPLE_RVT libraries at FF, so the views read the 211120 release by name, as sign-off does. Each view is written from a copy of the functional constraints without the ``set_driving_cell`` lines, since the top times the partition's inputs with its own drivers. Those constraints hold ``scan_clk`` at 0, so the views carry no ``scan_clk`` arcs, and the top's shift mode starts ``scan_clk`` at their functional clock pins (Timing constraints, section Partitions in the shift mode). The views are written from the routed partition with its clock tree and extracted wires, so their arcs hold the partition's own clock insertion.

Timing at placement
-------------------

The placed levels are timed at SS with the functional constraints: 5% OCV derate, 25 ps setup uncertainty, ideal clocks, scan flip-flops, lockup latches and clock gates in place, and wires estimated from the placement. The top is timed on the partition's SS view. The top's write lanes are listed apart and left out of its setup repair. They are timed against the falling edge of their forwarded clocks, which have no insertion delay before the clock tree while the launch flip-flops' clock-to-output is counted in full, so they miss whatever the repair does. A setup repair that counts them spends its passes on them, and it once left the top's range compare at -66 ps. The table was taken while the partition still launched the write lanes against forwarded clocks of its own, and has not been taken again since they moved to the top.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack, other paths
     - worst path
     - write lanes, worst slack
     - TNS with the write lanes
   * - ``dte_channel``
     - +58.9 ps
     - ``u_read_return.decode_index`` to ``skid_data``
     - -236.3 ps
     - -14.0 ns
   * - ``dte``
     - +60.8 ps
     - ``u_host_port1.s1_low`` to ``s1_invalid``
     - -227.1 ps
     - -52.7 ns

Both levels run the same placement steps. Without the setup repair, the top's worst path was the stage-1 range compare of the host ports (``s1_low`` to ``s2_match``) at -180 ps. The compare is about 16 gates deep, and its inputs come from the lock table at the centre of the strip, so the wires and buffers between a host port and the table added up to 320 ps. The repair meets it by sizing, threshold voltage and buffering.

``build/<level>/flow/reports/3_place_timing.txt`` holds the worst slack, the TNS, the area, the ten worst paths other than the write lanes and the worst slack of each path group.

Clock trees
-----------

The partition's trees are built in stage ``4_cts`` from the placed database, and the layout is routed in stage ``5_route``, which saves ``5_1_global_route`` after global routing and ``5_2_route`` after detailed routing and fill. ``make cts-dte_channel`` and ``make route-dte_channel`` run them and measure the trees at SS and FF, one corner a session, into ``build/dte_channel/flow/reports/<stage>_clocks_<corner>.txt``.

Every root is the output of its ``dte_clock_mux``, so the functional clock and ``scan_clk`` share one tree below it. The core clock mux is placed at the ``core_clk`` pin on the south edge, and the root buffer of the tree beside it, because the synthesized mux (``OA222x2``) is too weak to drive the trunk. The tree builder strings three buffers from each clock pin to its mux (about 45 ps on the core tree), and ``scan_clk`` reaches its six muxes unbuffered, with a slew of 470 ps at SS. After the tree, each clock pin therefore drives its muxes through one ``BUFx4f`` placed at the pin, which is also the port's buffer. The inverter of ``scan_mode`` that feeds every mux select stands among the strobe muxes in the north, so the core clock mux gets a copy of its own. The trees use SLVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` cells, with clock wires estimated on M5, a slew aim of 35 ps at the flops, at most 64 flops on a leaf and a skew bound of 25 ps. The latest flops sit behind the clock gates, so before the tree is built every clock gate is taken from the RTL's ``ICGx1`` (RVT) to ``ICGx2`` SLVT, which saves about 10 ps a gate. After the tree the scan enable tree is repaired for slew again, with ``scan_en`` freed from its case analysis, since the larger gates load it more. The strobe trees (148 flops a lane) and the ring tree (122 flops) are built in the same call, so no clock is left without a tree. The flip-flops of the write outputs are ordinary sinks of the core clock tree.

A clock gate stands ahead of its own registers, so a tree built through the 74 gates of the RTL reaches their clock pins a whole subtree before the registers, and counted over every ``core_clk`` sink the partition spread 133.8 ps, against 27.1 ps over its flops alone (run 19). Before the tree is built, the registers of each gate are therefore split by location into clusters of at most 20, by halving them across the longer side of their box, and every cluster but the one nearest the gate gets a copy of the gate, named ``<gate>_clone<n>``, on the gate's clock, enable and test enable nets, placed at the middle of the cluster and legalized. Gates and copies are ``ICGx5`` SLVT cells, and their output nets are kept from the tree builder, which would otherwise even out a branch with a buffer under the gate. The tree then reaches the 488 gates one level above their registers, and each gate drives its registers directly. In run 20 the tree script counted a spread of 56.8 ps at SS over every sink and 24.6 ps over the flops alone, with 229.4 ps from the partition pin to the latest flop, on the sign-off's extraction. Clock power at SS, at the router's default activity on the routed wires, rose from 1.82 to 2.44 mW. On the flow's own extraction, clusters of 28 spread 66.9 ps at 2.22 mW, too close to the 70 ps that leave the top 30 ps of the 100 ps bar, since the spread moved by up to 16 ps between settings that differed only in the gate cell. With the copies, the shift-mode hold margin of 15 ps left ``scan_in[1]`` at FF at +2.0 ps in sign-off and -3.5 ps in the flat timing of the partition, so the partition's margin for the paths from its ports is now 25 ps. The equivalence check of the routed partition joins the output of each copy to its gate's, which ``make check-gate-copies`` first shows to be exact: every copy takes its gate's input signals, followed back through the buffers and inverters that the tree and repair add.

Repair and routing
~~~~~~~~~~~~~~~~~~

After the tree the functional constraints are read again with ``clock_tree_built`` set, so the south ports count from the mean arrival of the built tree. Timing is repaired with the SS and FF libraries loaded together, so hold is repaired at the corner where it is tightest. The ``HB`` delay cells, which the placement leaves out, are allowed from this stage on. The functional constraints carry no hold check into a scan input (Timing constraints chapter, section Scan ports outside their mode), so this repair pads functional paths only, most of them the south inputs, whose minimum delay counts from the mean arrival while the capturing flops lie later in the tree. Until release 1.4 it also padded scan hops between flops on different leaves, and the shift-mode repair added its own cells on top. A second session then reads the shift-mode constraints and repairs hold there (section Scan chains, Shift-mode hold): every hop with a margin of 10 ps, then the paths from the ports into scan flops' data inputs with the same 10 ps, and last the other paths from the ports with 25 ps (30 ps at the top), on the scan inputs, the lockup latches, the synchronizers and the resets. Ports and macro pins are left out, since buffers there would only slow functional paths.

The partition routes on M2 to M6. Slew and hold are repaired again on the global routes, with a hold margin of 5 ps, and hold once more after detailed routing on extracted wires. The slew repairs after the tree and on the global routes free ``scan_en`` and ``scan_mode`` from their case analysis, or they take those trees for constants: in run 37 an ``INVx1`` of ``scan_mode`` drove 12 clock mux gates over 60 um and reached 542 ps of slew at SS against the limit of 320 ps. The placement's repairs keep each chain's output buffer, by which the clock tree stage finds its chains; in run 37 they took out two as redundant beside the port buffers, and the chains were built again as six.

Results
~~~~~~~

The figures are taken on the routed partition with the flow's extraction rules and the 5% derates. Insertion counts from the clock pin, so the port's driving cell is left to the top. Spread is the difference between the latest and the earliest late arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - budget
   * - core clock insertion, min to max (mean)
     - 222.2 to 247.4 ps (233.3)
     - 152.6 to 175.6 ps (163.1)
     - 250 ps at SS
   * - core clock spread
     - 25.2 ps
     - 23.0 ps
     -
   * - strobe spread, worst lane
     - 2.1 ps
     - 2.2 ps
     - 25 ps
   * - setup and hold WNS
     - +0.3 ps, -0.4 ps
     - +17.2 ps, +17.2 ps
     - 0
   * - detailed routing violations
     - 0
     -
     - 0

These figures come from the flow's own extraction of the partition built while it still launched the write lanes, and have not been taken again since. The sign-off of the partition with registered write outputs reads +52.2 ps of setup slack, +13.5 ps of hold slack and 5.74 mW, and passes its 27 checks (run 30). That partition held 34,603 cells after routing, taps and fill included, at a utilization of 72.0%.

Top clock tree
~~~~~~~~~~~~~~

The top's trees are built in stage ``4_cts`` and routed in stage ``5_route`` of ``dte``, run by ``make cts-dte`` and ``make route-dte``. The ``core_clk`` port's net carries two sinks, the top's core clock mux and the ``BUFx24`` root of the partitions' branch, which the floorplan puts in front of the four partitions' ``core_clk`` pins and the clock tree stage places below the middle of those pins. The way in from the port is common to both levels. The mux, placed at the middle of its own sinks, drives the four gates of the partitions' ``scan_clk`` pins (``ICGx3`` SLVT, since an ``ICGx1`` gave the pin a 210 ps edge), the gate of the ring's clock mux until the tree stage moves it, and one ``BUFx24`` root of the top's own registers. The floorplan puts that root in, because a partition's pin must lead its registers by the partition's own insertion, while the tree builder balances sinks without it: behind the root, the top's register tree is built as a tree of its own, with the settings of the partition (SLVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, clock wires estimated on M5, a slew of 45 ps, 64 flops a leaf and a skew bound of 25 ps).

Before the tree, ``scan_clk``'s net from its port cell to the mux is cut by three ``BUFx16f`` placed along the way, since the top's shift constraints time the partitions from the ``core_clk`` port's edge along their branch (Constraints chapter, section Partitions in the shift mode). The later slew repair sizes them like any other buffer. The launch flip-flops of the write lanes are also taken off the top's tree before it is built, and the forwarded clock inverter that synthesis shares among the ``wr_clk`` ports is removed with its buffers. After the tree, these steps set the levels against each other, in this order. Every step that balances reads the clock nets on global routes: before each reading the stage routes the layout globally and takes the parasitics of those routes. The placement's estimate takes a net along its Steiner tree, while the router takes the top root's net around the SRAMs and the partitions' branch over them. On the tree of run 37 that estimate read the top's registers 23 ps early, 17.5 ps of it on the top root's net, and two partitions' pins 13 to 16 ps late, against the sign-off's extraction, and the top's registers stood 26 to 40 ps behind the partitions' flat.

* the SRAM clock pins (``rclk`` and ``wclk`` of all eight macros), disconnected before the tree, each get a ``BUFx12f`` beside the pin edge, fed from the parent net of the nearest leaf of the top's register tree, which the stage finds by walking that tree from its root
* the partitions' ``core_clk`` pins are held within 6 ps of the latest, by ``BUFx4f`` delay cells in front of the early ones, since the tile handshake runs from one partition into another in one cycle; a round of cells that leaves the pins no closer is taken back, since a cell can overshoot its gap (run 39: two rounds kept, one cell on each pin, and the third taken back)
* each gate of a partition's ``scan_clk`` pin is taken one tree level earlier, onto the mux's first level
* the partitions' ``scan_clk`` pins are held within a few picoseconds of each other by a chain of ``BUFx4f`` delay cells between each early pin and its gate, as many whole cells as fit in its gap to the latest pin and then one more or a slower flavor of the last; the session reads the pins' arrivals with the gates opened by case analysis
* ``BUFx4f`` delay stages go ahead of the partitions' root, shared by the four pins, until the partitions' registers lag the top's by about 30 ps in the shift mode, which sets the top's registers inside the partitions' spread from ``scan_clk``; a partition's registers are taken as its scan pin plus the partition's insertion from ``scan_clk``, and the top's as the partitions' core pins plus the partition's insertion from ``core_clk`` and the top's lag below (four stages in run 39)
* the ring's scan gate takes its clock from the top root's output for the top's balance
* the write lanes get their branches, described below
* delay buffers go ahead of the top's root until the top's registers stand 15 ps behind the partitions' registers on average at SS, ``BUFx24`` while the gap is large and then the smaller ``BUFx4f``, within half the smaller cell's delay; the partitions' registers are taken as their pins plus the partition's insertion from ``core_clk`` (three buffers in run 39's last layout, whose top's registers stand 8 ps ahead of the partitions' flat, run 40)
* the ring's scan gate goes onto the net of the top's tree, from the mux to the top root's output, on which the top's ring registers come nearest the top's core registers on average in the shift mode; the stage reads the shift mode's arrivals with ``scan_mode`` and ``scan_en`` at 1 by case analysis and a ``scan_clk`` of the constraints' period, predicts the ring's arrival on each net from its arrival on its present net, and tries the three nets predicted best, since the prediction leaves out the gate's own wire and input edge
* the lane branches are aimed behind the top's registers, described below

The partition's insertion is read from the routed partition in both modes (``flow/common/insertion.tcl``, into ``reports/5_2_route_insertion_func.tcl`` and ``_shift.tcl`` of its flow folder), and the top's tree stage depends on those files' content, so a partition laid out again sets the top's aim anew. For the partition of run 37 they give 225.4 ps from ``core_clk`` to its 10,110 core registers and 267.3 ps from ``scan_clk`` to all 10,824 registers, on average at SS.

Behind the top's root the ring's scan gate put the top's ring registers 96 ps behind the top's core registers in the shift mode flat (run 37), since the gate, the ring's clock mux and the ring's own tree take that much longer than the top's tree below its root. In run 39 the gate stands on the net ahead of the top's delay buffers, where the stage reads the ring 6.8 ps ahead of the top's core registers.

Each partition's write lanes take a branch of the top's core clock of their own, hung on one lane root buffer (``BUFx24`` SLVT) on the net that feeds the top's root, ahead of the top's delay buffers, so that the four branches load that net as one cell. A branch is a ``BUFx24`` in the strip below its partition, a wire north over the partition, where only M7 is free, a ``BUFx24`` in the port rows, and one ``BUFx24`` leaf for each lane. The leaf clocks the lane's launch flip-flops and feeds its forwarded clock's stages (Ports), so the data and the clock of a lane part only after the leaf, and the clock reconvergence pessimism removes the rest of the tree from the lane's window. Delay cells ahead of each branch's south buffer set the lane flip-flops behind the top's registers, toward the partitions' arrival in the shift mode, 17 ps on the global routes of the tree stage, which read the branch wires over the partitions some 7 ps later against the top's registers than the extracted layout (run 37). Flat they stand 9 to 17 ps behind in run 40.

The write lanes are left out of the top's timing repairs, since their window is set by the lane cells and branches, and the strobes get no tree at the top. After the tree a second session repairs hold in the shift mode as in the partition (see Repair and routing above). There the clock gates pass ``scan_clk`` with both ``scan_mode`` and ``scan_en`` at 1, which the timer reads as a gate that passes no rising edge, so both are freed for that session; they are static in the shift mode, so their own paths get no hold check.

``scan_clk`` runs from the west edge to the core clock mux. It gets a buffer at its pin, and after the tree ``scan_clk``, ``scan_en``, ``scan_mode`` and the scan inputs are repaired for slew with their case analysis lifted, with repeaters at most 80 um apart, since the scan inputs run across the strip to the far partitions.

The figures below are flat figures of the layout of run 40, taken on both levels' netlists with the parasitics that the flow writes for sign-off and the 5% derates. Arrivals count from the ``core_clk`` pin, late at SS and early at FF. The stage's own estimates are written to ``reports/4_cts_insertion.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bar
   * - partition ``core_clk`` pins
     - 233.8 to 242.7 ps
     - 151.7 to 157.3 ps
     -
   * - partition pin to its flops, at most
     - 233.8 ps
     - 160.2 ps
     -
   * - latest sink
     - 476.5 ps, a partition's register
     - 330.8 ps, a lane flip-flop
     -
   * - ``core_clk`` spread over every sink
     - 71.9 ps
     - 62.9 ps
     - 100 ps
   * - ``scan_clk`` spread over the registers of both levels
     - 90.0 ps
     - 69.0 ps
     - 100 ps

The write lanes lie, data minus clock at the pins, between -43.5 and +31.4 ps at SS and between -23.4 and +10.9 ps at FF, every lane inside ±60 ps with the clock uncertainties of 25 ps (setup) and 10 ps (hold) (run 40). The flat figures of the whole tree are in the Timing across the levels chapter.

Global routing repairs setup as well as hold, because signals that cross the strip to all four partitions come out longer than placement estimated them, and detailed routing reroutes from scratch the nets of any violation that further calls leave in place. An ECO stage (``5_3_eco``) then extracts the routed layout and repairs its last setup, slew and hold misses with incremental routing. It opens with the scan chains' hold cells (``eco_scan.tcl``): on the sign-off's extraction in the shift mode, with SS and FF loaded, every scan input whose hold cells stand alone between one net and that input loses them where its hop would keep 5 ps without them, and the nets are routed again (section Scan chains, Shift-mode hold). Each step of the stage is judged on the sign-off's extraction: the stage writes the layout's DEF, extracts it in a session of its own as the views' rule does, and reads the parasitics for both corners. The router's own extraction had read the tile handshake 7.4 ps better than the sign-off, and with the sign-off's extraction the stage's functional figures agree with the sign-off's within 0.1 ps (run 29). The repair reads the extracted wires, but the nets that it adds or changes have no wires until they are routed and extracted again, so it takes them as faster than they are. In run 20 the first round inserted 1,525 buffers for slew and long wires, read +15.4 ps of setup, and after routing and extraction left a chain of them from a host port to a partition 73.8 ps short. The stage therefore repeats repair, routing and extraction, up to three rounds, until setup has 5 ps in hand on the new extraction and hold is met. The second round took that layout to +15.3 ps of setup and +18.8 ps of hold, with the write lanes left out and no routing violation. A round can also lose what the last one won: on a later layout the third round turned -7.8 ps into -62.4 ps, through a chain of slew buffers from an SRAM whose new wires came out long. Each round's database is therefore saved with its slack, rounds run only while the layout misses 5 ps of setup or hold, and a second session (``eco_keep.tcl``) finishes the best round that keeps hold, the layout before the rounds included, with fill and the stage's outputs.

Before any round the stage also mends pins over their slew limit by their drivers alone. A hold cell that drives such a pin comes out where its loads keep the stage's hold margin without its delay, and any other driver takes the next drive of its kind. In run 37 the first layout's routed top had five pins over the limit, behind two hold cells into the crossbar that had 90 ps of hold in hand and one ``AO221x1``; a round of repair for them rebuffered some 1,400 nets and took setup from +11.6 to -87.4 ps, and the two cells out and the gate one size up left +11.6 ps and no pin over the limit.

Before any round the stage makes one change for the shift mode, which touches only a few cells and their nets and so leaves the routed layout as it is. The 36 scan inputs' port cells become ``HB3xp67``: their hold into the partitions' first scan flops counts from the block's mean scan clock arrival, and with ``HB1xp67`` it missed by 3.5 ps at FF flat (run 22). The same change made in placement moved the whole layout and cost the tile handshake 2.5 ps of setup. In run 22 a faster gate at each partition's ``scan_clk`` pin (``ICGx2``) was also tried here, while its clock pin sat on the nets that fed the partitions' ``core_clk`` pins, and it cost the tile handshake 1.2 ps. Since the partitions' core pins have a branch of their own, the clock tree stage puts in ``ICGx3`` SLVT gates instead. The 80 trim code outputs' port cells become ``HB4xp67`` in the same step. In the shift mode the sign-off clocks each partition from the ``core_clk`` port, ahead of its real scan path, while the block's outputs count from the mean arrival at the top's registers, and with ``BUFx2`` port cells 74 of the trim outputs missed hold by up to 61 ps at SS in run 37. The codes change only while their channel is idle and keep over 180 ps of setup at SS at the block's pins.

Each round also repairs slew and load with a wire length limit of 80 um, for the scan ports' nets. The tile handshake's nets, found each round by their paths from the partitions' ``tile_out_valid`` pins to their ``tile_out_ready`` pins, are kept out of that repair. On nets that setup repair had just buffered and left unrouted, the limit cut long wires again: in run 25 it put a buffer into the leg from ``u_channel0`` to the walker's join, 83 um long, and the sign-off read -5.2 ps of setup on that handshake. Without the limit anywhere in the stage the handshake read +5.8 ps, but the scan inputs lost repeaters and flat shift hold at FF missed by 5.2 ps.

The ``HB`` delay cells serve hold repair only. Setup and slew repair had taken them as their cheapest buffers, and 590 stood on setup paths of one layout, so they are excluded while those repairs run, in the clock tree, global routing and ECO stages.

Cells
-----

``make count-cells`` counts each level's placed standard cells by class from its final netlist and credits every hold cell to the first stage netlist that holds it, and ``make check-count-cells-fails`` shows it failing on a netlist that it cannot read, a cell without a LEF and a missing file. It writes the table below.

.. include:: cell_classes.rst

Release 1.4 carried 43,712 hold cells, 36,374 of them on the scan chains, put in by the shift-mode margins and the functional repair of the scan inputs (run 33). With the chains in the order of the tree, the chains' own margin and no functional hold check into the scan inputs (section Scan chains), the block kept 778 hold cells on its chains in run 34, and after the ECO stage's removal at the top 158 in release 1.5 (36 in each partition and 14 at the top). In run 34 the top's functional hold cells had risen from 4,358 to 6,575, 3,529 of them from the repair on the global routes, while the top's registers stood 28 ps behind the partitions' (section Top clock tree). With the top balanced after its lane branches (run 35) the global routes take 1,197 and the top keeps 3,897. The block holds 8,091 hold cells in all (run 36). With the RTL repairs the top kept 6,227 functional hold cells (run 37), and with its tree balanced on global routes 5,349, and the block 8,614 hold cells in all, 213 of them on its chains (run 40).

Checks
------

Continuous integration places the partition through global placement and stops on any of these:

* a constraint whose objects match nothing
* an endpoint that no constraint times, other than an open scan input or the port of a forwarded clock
* a macro that is not fixed, lies outside the die, is off the site and row grid or overlaps another
* a supply pin of any cell or macro that is on no net

``make check-floorplan`` then holds the placed DEFs of both levels and their settings to these targets:

.. list-table::
   :header-rows: 1

   * - target
     - level
     - rule
   * - starting utilization
     - ``dte_channel``
     - 62% in the settings, and 60 to 64% of the rows' area covered by cells and taps after the scan swap
   * - pin sides
     - ``dte_channel``
     - TSV pins on the north edge, each in its lane's window, and the other groups on the south edge
   * - pin sides
     - ``dte``
     - as in the port table above, TSV ports within 0.1 um of their partition pin, and the forwarded clocks, which have none, over their partition
   * - routing layers
     - both
     - top routing and supply pin layer M6 in the partition and M7 at the top, and no supply wire or pin above it
   * - partitions
     - ``dte``
     - ``u_channel0`` to ``u_channel3`` west to east in one row at the north edge, R0, channels of more than 0 and at most 10 um
   * - SRAMs
     - ``dte``
     - eight, as four MY and R0 pairs with facing pin edges, centred within 5 um, below the partitions
   * - keep-outs
     - ``dte``
     - no cell within the keep-out of any macro
   * - rows
     - both
     - the rows after placement are those after the scan swap

The checker is run once on ``tests/cases/floorplan_bad``, a small pair of layouts that breaks each rule, and passes only if it reports every fault listed there.
