Timing constraints
==================

The block and its partition are constrained in two modes, each in its own file. Times are in picoseconds and loads in femtofarads, the units of the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - shift mode
   * - ``dte``
     - ``constraints/dte_func.sdc``
     - ``constraints/dte_shift.sdc``
   * - ``dte_channel``
     - ``constraints/dte_channel_func.sdc``
     - ``constraints/dte_channel_shift.sdc``

In the functional mode ``scan_mode`` and ``scan_en`` are held at 0 by case analysis. In the shift mode both are held at 1, every clock mux selects ``scan_clk``, and only ``scan_clk`` is defined at the ports. The synthesis and the layout flow use the functional files, and the layout flow repairs hold in the shift mode with the shift files after the clock tree is built.

In the partition's shift mode the functional clock ports (``core_clk``, ``rd_dqs``, ``ring_clk``) are also held at 0. With ``scan_mode`` at 1 they have no effect at the clock muxes, but the synthesized muxes keep a consensus term whose timing arcs would otherwise pass a functional clock port on as data. The top holds ``core_clk`` at 0 in the same way, but not ``ring_clk`` or the strobes, because copies of ``scan_clk`` start at the partition pins behind them (see Partitions in the shift mode).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock at ``dte``
     - clock at ``dte_channel``
     - source
     - period
   * - ``core_clk``
     - ``core_clk``
     - port ``core_clk``
     - 888.9
   * - ``ch<c>_rd_dqs<l>``
     - ``rd_dqs<l>``
     - port ``ch<c>_rd_dqs[l]``, ``rd_dqs[l]``
     - 888.9
   * - ``ch<c>_wr_clk<l>``
     - none
     - generated on port ``ch<c>_wr_clk[l]`` from ``core_clk``, inverted
     - 888.9
   * - ``ring_clk``
     - ``ring_clk``
     - port ``ring_clk``
     - 10000
   * - ``scan_clk``
     - ``scan_clk``
     - port ``scan_clk``
     - 5000

Every clock has an uncertainty of 25 ps for setup and 10 ps for hold. Cell and net delays are derated by 5%, early and late. The ``fakeregfile_128x64`` macros have a typical view only, so their cell delays are derated by 10%, and timing into and out of them is an estimate. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

The forwarded write clocks leave from the top's own stages (Write lanes launched at the top), so the partition has no generated clock. In the shift mode they carry the inverted ``scan_clk`` and are timed as outputs against ``scan_clk``, because a clock generated there would take the 888.9 ps period limit.

Partitions in the shift mode
----------------------------

In the shift mode ``scan_clk`` is defined at its port. It passes the top's core clock mux and reaches the top's core-domain registers through the tree that carries ``core_clk`` in the functional mode, and each partition's ``scan_clk`` pin through the partition's scan clock gate (Specification, section Clocks). The partitions' ``core_clk`` pins take the ``core_clk`` port, which the mode holds low.

The top is timed on the partition's Liberty views, which are written from the functional constraints, one corner a session. In a view every register is clocked from ``core_clk``, ``rd_dqs[l]`` or ``ring_clk``, and ``scan_clk`` has no arcs, because it is held at 0 in that mode. The top's shift constraints therefore make the ``core_clk`` port a further source of ``scan_clk``, and hold it at 0 at the mux's inputs, which they find by following the port's net through its buffers, so that this copy reaches only the partitions' ``core_clk`` pins, along their own branch. The copy reaches those pins at 215.9 to 217.9 ps at SS, 100 to 120 ps before ``scan_clk`` reaches the partitions' ``scan_clk`` pins (314.2 to 335.5 ps), and the view's ``core_clk`` arcs, which stand for the core-domain registers, run 48 ps shorter on average than the real path from the ``scan_clk`` pin (flat tree reports, runs 24 and 26). The partitions' registers thus come some 150 ps early in the top's shift-mode sign-off, which still reads +45.9 ps of hold at SS and +20.9 ps at FF at the ports that they drive (run 26). The partitions' strobe and ring pins are further sources of ``scan_clk`` as well, from the clock's edge, ahead of the real arrival. A stand-in that carries the real arrival at each partition's scan pin, as a source latency on each copy, is refused by the sign-off, on a pin, on a generated clock or on a clock of another name, which the limits hold to the core clock's period (run 25). One view a corner cannot carry both modes, so the shift mode is also timed flat across the levels, on the partitions' netlists and parasitics, where every register runs on its real scan clock path (Timing across the levels chapter), and flat shift hold at FF is the bar for both corners.

The same muxes see the functional clock ports as data in this mode, so their inferred clock gating checks are disabled.

A partition's ``core_clk`` pin is low in the shift mode, so the partition's core clock mux sees only its scan input toggle. The flat timing across the levels holds the cells behind each copy's ``core_clk`` pin at 0, as the partition's constraints hold the port, so the copy of ``scan_clk`` that the block's constraints bring to those pins goes no further there (Timing across the levels chapter, section Sessions).

The partition's scan chains are timed by its own shift-mode sign-off, whose port budgets are given under Partition port budgets.

Block port budgets
------------------

The budgets of ``dte`` are fixed by the specification. Budgets against the core, ring or scan clock count from the mean arrival of that clock at the registers (``at_mean_arrival``). The read and write lanes count from the clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - against
     - min
     - max
   * - ``ch*_rd_dq``, lane l
     - func
     - rising edge of ``ch<c>_rd_dqs<l>`` at the pin
     - 200
     - 688.9
   * - ``ch*_wr_dq``, lane l
     - func
     - falling edge of ``ch<c>_wr_clk<l>`` at the pin
     - 60
     - -60
   * - ``ch*_ca``
     - func
     - falling edge of ``ch<c>_wr_clk0`` at the pin
     - 60
     - -60
   * - ``host*``, ``ch*_rd_trim``
     - func
     - ``core_clk``
     - 0
     - 355
   * - ``ring*``
     - func
     - ``ring_clk``
     - 0
     - 4000
   * - ``scan_in``
     - func
     - ``scan_clk``
     - 0
     - 2000
   * - every port
     - shift
     - ``scan_clk``
     - 0
     - 2000

Read data is valid from 200 ps before to 200 ps after its strobe edge, so it is launched by the previous strobe edge and settles 888.9 - 200 = 688.9 ps after it. Write data must switch within 60 ps of its forwarded clock's falling edge. That edge and the data are launched by the same ``core_clk`` edge, so the output checks use that one edge (setup multicycle 0, hold multicycle -1), and the window reads as a delay of -60 ps for setup and 60 ps for hold. The testbench checks that every write lane, and ``ca`` with lane 0, changes only on the edge that makes its forwarded clock fall, and ``make check-lane-assertion-fails`` shows that check failing on launch flops moved to the other edge.

Partition port budgets
----------------------

The partition's budgets are derived from the block's and are listed in ``signoff/dte_channel.toml``.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - against
     - min
     - max
   * - ``rd_dq``, lane l
     - func
     - rising edge of ``rd_dqs<l>`` at the pin
     - 190
     - 698.9
   * - ``wr_dq``, ``ca``
     - func
     - ``core_clk``
     - -40
     - 355.6
   * - ``tile_out_ready``
     - func
     - ``core_clk``
     - 60
     - 600
   * - ``tile_out_valid``
     - func
     - ``core_clk``
     - 0
     - 510
   * - other ``req_*``, ``wdata_*``, ``rsp_*``, ``tile_*``
     - func
     - ``core_clk``
     - 0
     - 355.6
   * - ``rd_trim``
     - func
     - ``core_clk``
     - 0
     - 380
   * - ``ring*``
     - func
     - ``ring_clk``
     - 0
     - 6000
   * - ``core_rst_n``, ``por_rst_n``
     - func
     - maximum delay from the pin
     -
     - 533.3
   * - ``scan_in``
     - func
     - ``scan_clk``
     - 0
     - 2500
   * - ``scan_out``
     - func
     - maximum delay to the pin
     -
     - 533.3
   * - ``tile_out_ready``
     - shift
     - ``scan_clk``
     - 30
     - 2500
   * - every other port
     - shift
     - ``scan_clk``
     - 0
     - 2500

The partition's north edge lies 3.51 um below the block's north edge, so a read lane runs from the block pin to the partition pin over a few microns of top wiring, through one port cell of the top (Floorplan and power grid chapter, section Ports). The top keeps 10 ps for the difference between the data and the strobe of one lane on that wiring and that cell, and the partition takes the rest of the block's window, 190 to 698.9 ps. The trim codes leave the partition on the same edge and take the block's 355 ps plus 25 ps, which covers the top wiring and the offset between the two levels' mean core clock arrivals.

The write data and command bits leave the partition from registers into the top's launch flops right above it, one cycle ahead of the pins (Write lanes launched at the top). They take the south ports' 355.6 ps as their maximum, which the few microns to the launch flops leave nearly unused, and a minimum of -40 ps, derived there.

The south ports run between flops in the partition and flops of the top beside it. The period is split with 40% outside the partition (0.4 × 888.9 = 355.6 ps) and 533.3 ps inside, since the partition's logic behind the port is the deeper side. The asynchronous resets get the same inside share as a maximum delay. The top's side of such a path is its logic and the strip's wiring, from the partitions' south edge to flops that the placer keeps within about 60 um of them; flat across the levels these paths met their shares with the partitions' views corrected (run 15), and the trim codes, whose ports stand right above their partition pins with one port cell between, need only their 25 ps.

One handshake is not flop to flop. The walker takes the AND of all four partitions' ``tile_out_valid`` and returns it to every partition's ``tile_out_ready`` in the same cycle, so a path leaves one partition, crosses the strip to the walker and returns to another partition up to 290 um away: a partition's clock-to-output through its view (184 ps after its registers' clock), the top's AND and buffered wire (180 ps at SS), and the other partition's input path. With the usual minimum input delay of 0, the partition's hold repair had put a hold cell in place of the port buffer and another behind it on ``tile_out_ready``, 160 ps in all, and the handshake missed by 21 ps at SS in the top's layout. Its earliest change comes from the walker's own registers through compare logic and the strip's buffers, 85 ps after the mean clock arrival at the partition's registers at FF in that layout, so the partition takes a minimum input delay of 60 ps on this pin and keeps no hold cell there.

The round trip also needs its maximum budgets split to match. With 355.6 ps on each pin, as on the rest of the south interface, each partition met both pins with room while the top missed the handshake by 23 to 44 ps in three layouts of run 37: the partition's clock-to-output came to 393 ps through its view, since an INVx1 and a BUFx2 were enough for the pin's own budget, and the top's join and strip took 250 ps at SS. ``tile_out_valid`` therefore takes an output delay of 510 ps, so that it leaves within 354 ps of the partition's clock edge, and ``tile_out_ready`` an input delay of 600 ps. That leaves the top about 250 ps at SS for its AND of the four valids and the wire across the strip and back.

With the tighter budget the tree of that layout put the handshake's registers later, and the shift mode's hold from ``tile_out_ready``, counted from a minimum input delay of 0, missed by up to 18.5 ps before repair, so the shift-mode repair padded the pin's paths into flops that do not even take their data inputs in that mode, and the partition lost 134 ps of setup on the handshake. In the shift mode the pin is driven from the walker's registers at the top, which lead the partition's by about 35 ps at FF, through compare logic, the join and the strip's buffers, some 50 ps after the partition's mean arrival. The shift mode therefore gives ``tile_out_ready`` a minimum input delay of 30 ps. That figure is an estimate from the top's structure. The flat timing across the levels checks the real paths, and its shift-mode hold passed with +5.8 ps at FF at worst on the layouts of run 37 (Timing across the levels chapter).

The ring runs from segment to segment, flop to flop, on ``ring_clk``. The block's 4000 ps outside delay plus up to 2000 ps of buffered wiring across the top strip gives the partition 6000 ps against it, which leaves 4000 ps inside. A path from one segment's ``ring_so`` to the next segment's first flop then takes at most 4000 + 2000 + 4000 ps of the 10000 ps period.

In the shift mode every partition port is timed at 2500 ps, half the scan period. This is the block's 2000 ps plus 500 ps for the top wiring between the west edge and the partition, and it splits flop-to-flop paths between the levels evenly.

Write lanes launched at the top
-------------------------------

Every write data and command bit leaves the block from a launch flop of the top, and each lane's forwarded clock from the same leaf of the top's clock tree that clocks the lane's flops. The lane's data and clock therefore share the clock path from ``core_clk`` to that leaf and part only at its output, and the top's own timer credits the shared path by clock reconvergence pessimism removal.

Until release 1.3 the launch flops and the forwarded clock stages stood in the partition, and the top timed them through the partition's Liberty view. A view has one arc from ``core_clk`` to each ``wr_dq`` and ``ca`` pin and another to each ``wr_clk`` pin, and the top's timer takes the shared path late for one arc and early for the other. The credit lost, K, is the late minus the early arrival at the lane's leaf. It is lost once in the setup check and once in the hold check of every bit. The 5% derates alone account for 0.1 × C of a shared path of C, and the mux's early and late arcs and the slews on the long clock wires add about as much again.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - early arrival at the lane's leaf, ps
     - late arrival at the lane's leaf, ps
     - K, ps
   * - leaves in the partition's core tree (run 11)
     - SS
     - 188.2 to 197.2
     - 231.5 to 241.4
     - 43.3 to 45.3
   * - leaves in the partition's core tree (run 11)
     - FF
     - 135.9 to 141.4
     - 166.2 to 172.2
     - 30.3 to 31.3
   * - leaves on the partition's lane trunk (run 18)
     - SS
     - 188.1 to 191.3
     - 223.2 to 227.5
     - 35.1 to 36.2
   * - leaves on the partition's lane trunk (run 18)
     - FF
     - 130.1 to 132.5
     - 153.4 to 156.5
     - 23.3 to 24.0

After the clock uncertainty of 25 ps for setup and 10 ps for hold, the latest data may follow the earliest clock by at most 35 ps and the earliest data may lead the latest clock by at most 50 ps at the block pins, an 85 ps window centred on -7.5 ps. A lane of flat width w fits through a view only if w + 2K is at most 85 ps. K grows with the whole delay from the partition's ``core_clk`` pin to the leaf, and the launch flops must stay within the core clock's 100 ps spread over every sink, so no tree inside the partition brings K below about 35 ps at SS, while the lanes measured 52 to 56 ps flat. The sign-off's view-based lane checks failed by 15.5 ps of setup and 24.9 ps of hold at SS (runs 26 to 28).

With the launch flops at the top, K is 0 and the whole 85 ps window is the lane's. A lane's width is then the spread of its data against its clock after the leaf: the 5% derates on the launch path (flop, delay cell, driver) and on the forwarded clock's stages (two ``HB1xp67``, two ``BUFx2``, the same delay cell and driver), the difference between the data's rising and falling delays, and the small differences between bits, whose cells and wires are alike. Run 30 measured, flat on both levels' netlists, from -44.8 to +32.8 ps at SS and from -23.7 to +11.6 ps at FF over the 16 lanes, so at SS the lanes are 70 to 78 ps wide and lie 2.2 ps inside the setup side and 5.2 ps inside the hold side of the window. The forwarded clock's two ``BUFx2`` stages are LVT cells, which centre the lanes at SS (with SLVT cells the lanes stood 8 ps late and missed setup by 2 ps in the tree stage).

The delay cell, ``HB3xp67``, serves the shift mode. There a lane output's hold counts from the mean arrival of ``scan_clk``, which the partitions' registers set in flat timing 23 to 47 ps behind the top's (run 30), and an output with only the flop and a driver changed less than the hold uncertainty after it. Data and forwarded clock take the same cell, so it moves no lane in its window, but through the derates it adds about a tenth of its own delay, some 6 ps at SS, to the width.

The rows that hold the lanes lie between the partitions' keep-out and the block's north edge (Floorplan and power grid chapter, section Ports). A channel's 97 launch flops take 131 um of row as ``SDFHx1`` cells, lane 0's 43 flops 58 um under a lane window of 21.9 um, so the flops need at least three rows and take five, with one row for the drivers and one for the delay cells above them and the read lanes' port cells, the clock leaves, the forwarded clock stages and the scan tap buffers in the rest. Nine rows with the 1.08 um keep-out take the die from 169.020 to 170.370 um high, 64,593 um2 against the goal of 64,700 um2. A sixth extra row would leave 5 um2.

The launch flops' clock reaches the rows on a branch of the top's tree for each partition, from a root buffer of its own ahead of the top's delay buffers, through a buffer in the strip below the partition, a wire north over the partition on M7, the only layer the partition leaves free, and a buffer in the rows, to one leaf for each lane. Delay cells ahead of each branch set the launch flops about 10 ps behind the top's registers, towards the partitions' arrival in the shift mode. In run 36 the core clock then spreads 88.9 ps over every sink at SS and 62.6 ps at FF, and the scan clock 84.6 ps and 55.7 ps over both levels, against 100 ps (release 1.4: 85.1, 67.2, 90.5 and 56.9 ps).

The paths from a partition's ``wr_dq`` and ``ca`` registers into the launch flops share only the ``core_clk`` port's net. At FF the launch flops' late arrival lies up to 28 ps behind the mean arrival at the partitions' registers (run 30), the early arrival at a partition's register some 15 ps ahead of its late one through the derates, and the hold uncertainty adds 10 ps, so each path needs about 53 ps beyond the launch flop's own hold time. The partition's clock-to-output and its wire give some 30 ps of it. The partition's minimum output delay of -40 ps on these pins makes its own hold repair add part of the rest near its north edge, and the top's hold repair puts one hold cell ahead of each launch flop, all 388 of them in the rows above the partitions (final DEF of run 30). In run 30 the worst flat hold into a launch flop is +43.9 ps at FF and +142.9 ps at SS.

The block's own Liberty view carries the same loss for the chip, from the block's ``core_clk`` pin to each lane leaf, some 460 ps at SS, so the chip cannot time the write lanes through it. The Integration notes give the block's flat lane check and the per-lane table of the Hand-off table chapter as the write lanes' timing view.

Scan ports outside their mode
-----------------------------

In the functional mode ``scan_en`` holds every scan mux on its data input, so a scan input has no effect, and the scan inputs are held at 0 by case analysis. They keep their shift-mode input delay against ``scan_clk``, counted from the registers' mean ``scan_clk`` arrival, which the port budgets ask for.

In the shift mode ``scan_en`` makes every scan flop take its scan input, so no data input of a scan flop is captured, and the hold checks from registers to those data inputs are removed. In the functional mode the reverse holds, and the hold checks from registers to the scan inputs are removed. The kit's ``SDFH`` cells carry a hold check at ``SI`` without a condition beside the ones conditioned on ``SE``, so a timer checks it in both modes unless it is removed, and the functional repair had put hold cells on chain hops that ``SE`` at 0 keeps from being captured. The shift mode checks the same hops on the same trees. ``make check-scan-mux`` shows from the kit's Liberty functions that every scan flop (``SDFHx1`` to ``SDFHx4``, three flavors, three corners) takes ``SI`` and never ``D`` while ``SE`` is 1, and ``D`` and never ``SI`` while ``SE`` is 0, and it fails on a flop whose function is swapped. Paths from ports keep their hold checks. The lockup latches, which drive only scan inputs, already had no hold check in the functional mode.

The forwarded write clocks are the inverted ``scan_clk`` in the shift mode. Each of their edges is timed from the ``scan_clk`` edge that makes it, a falling one from the rising edge and a rising one from the falling edge, so that they too get the partition's 2500 ps.

Functional-mode scan outputs
----------------------------

In the functional mode a scan output shows the last flop of its chain, which runs on a functional clock, and no ``scan_clk`` edge captures it. Its path is bounded by a maximum delay (888.9 ps at the block, 533.3 ps in the partition) and not by an output delay against ``scan_clk``. The bound matches paths only once the chains are stitched, because the RTL ties the scan outputs low.

Crossings
---------

No clock groups are used. Each crossing keeps a maximum delay with ``-ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. The bounds are set between clocks, so that each one covers every path of its crossing: the synchronized control bit and the data that it qualifies.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - bound
     - reason
   * - ``dte_channel``
     - ``rd_dqs<l>``
     - ``core_clk``
     - 888.9
     - lane FIFO words are read only once the synchronized Gray write pointer shows them
   * - ``dte_channel``
     - Gray write pointer flops (``write_gray``)
     - first synchronizer stage (``u_pointer_sync.stage1``)
     - 400
     - bit-to-bit skew of each pointer bus stays under 400 ps, which keeps the pointer within two core cycles of the strobe edge
   * - ``dte_channel``
     - ``core_clk``
     - ``rd_dqs<l>``
     - 888.9
     - the lane pointers are cleared asynchronously by the core-side reset and released only while the strobes are idle
   * - both
     - ``ring_clk``
     - ``core_clk``
     - 888.9
     - update registers are copied after the synchronized update toggle, and the status acknowledge is synchronized
   * - both
     - ``core_clk``
     - ``ring_clk``
     - 888.9
     - the status snapshot is held while its request is in flight and taken after the synchronized request
   * - both
     - ``core_rst_n``, ``por_rst_n``
     -
     - 888.9, 533.3
     - asserted asynchronously and released through a synchronizer in each domain

The 400 ps pointer bound is tighter than the 888.9 ps strobe bound and takes precedence because it names pins. The strobe crossings lie inside the partition, so the block's constraints carry only the ring crossings. A flat timing run across the levels must add the partition's crossing bounds under the instance names ``u_channel<c>``.

Synthesis
---------

Synthesis reads the functional constraints with two changes, both in the synthesis script. The scan clock is removed, because synthesis does not stop a clock at a mux whose select is held by case analysis and would otherwise capture every functional path with ``scan_clk``. The write lanes are excluded, because they leave straight from their launch flops and their window is set by the forwarded clock's own tree, which synthesis does not model.

Layout flow
-----------

The budgets against a mean clock arrival become exact only after the clock tree is built. The flow must therefore set ``clock_tree_built`` to 1 and source the functional constraints again between clock tree synthesis and timing repair. To give the shift paths hold repair, the flow may free ``scan_en`` after reading the file (``unset_case_analysis [get_ports scan_en]``). Sign-off keeps it at 0 in the functional mode and at 1 in the shift mode.
