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

In the partition's shift mode the functional clock ports (``core_clk``, ``rd_dqs``, ``ring_clk``) are also held at 0. With ``scan_mode`` at 1 they have no effect at the clock muxes, but the synthesized muxes keep a consensus term whose timing arcs would otherwise pass a functional clock port on to the forwarded write clocks as data. The top holds ``core_clk`` at 0 in the same way, but not ``ring_clk`` or the strobes, because copies of ``scan_clk`` start at the partition pins behind them (see Partitions in the shift mode).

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
     - ``wr_clk<l>``
     - generated on port ``ch<c>_wr_clk[l]``, ``wr_clk[l]`` from ``core_clk``, inverted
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

In the shift mode the forwarded write clocks carry the inverted ``scan_clk`` and are timed as outputs against ``scan_clk``, because a clock generated there would take the 888.9 ps period limit.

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
   * - ``wr_dq``, lane l, and ``ca`` (lane 0)
     - func
     - falling edge of ``wr_clk<l>`` at the pin
     - 50
     - -50
   * - ``tile_out_ready``
     - func
     - ``core_clk``
     - 60
     - 355.6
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
   * - every port
     - shift
     - ``scan_clk``
     - 0
     - 2500

The partition's north edge lies 2.16 um below the block's north edge, so a TSV lane runs from the block pin to the partition pin over a few microns of top wiring, through the top's port cells (Floorplan and power grid chapter, section Ports). The top keeps 10 ps for the difference between the data and the clock of one lane on that wiring and those cells, and the partition takes the rest of the block's window: 190 to 698.9 ps for read data and ±50 ps for write data. The trim codes leave the partition on the same edge and take the block's 355 ps plus 25 ps, which covers the top wiring and the offset between the two levels' mean core clock arrivals.

The south ports run between flops in the partition and flops of the top beside it. The period is split with 40% outside the partition (0.4 × 888.9 = 355.6 ps) and 533.3 ps inside, since the partition's logic behind the port is the deeper side. The asynchronous resets get the same inside share as a maximum delay. The top's side of such a path is its logic and the strip's wiring, from the partitions' south edge to flops that the placer keeps within about 60 um of them; flat across the levels these paths met their shares with the partitions' views corrected (run 15), and the trim codes, whose ports stand right above their partition pins with one port cell between, need only their 25 ps.

One handshake is not flop to flop. The walker takes the AND of all four partitions' ``tile_out_valid`` and returns it to every partition's ``tile_out_ready`` in the same cycle, so a path leaves one partition, crosses the strip to the walker and returns to another partition up to 290 um away: a partition's clock-to-output through its view (184 ps after its registers' clock), the top's AND and buffered wire (180 ps at SS), and the other partition's input path. With the usual minimum input delay of 0, the partition's hold repair had put a hold cell in place of the port buffer and another behind it on ``tile_out_ready``, 160 ps in all, and the handshake missed by 21 ps at SS in the top's layout. Its earliest change comes from the walker's own registers through compare logic and the strip's buffers, 85 ps after the mean clock arrival at the partition's registers at FF in that layout, so the partition takes a minimum input delay of 60 ps on this pin and keeps no hold cell there.

The ring runs from segment to segment, flop to flop, on ``ring_clk``. The block's 4000 ps outside delay plus up to 2000 ps of buffered wiring across the top strip gives the partition 6000 ps against it, which leaves 4000 ps inside. A path from one segment's ``ring_so`` to the next segment's first flop then takes at most 4000 + 2000 + 4000 ps of the 10000 ps period.

In the shift mode every partition port is timed at 2500 ps, half the scan period. This is the block's 2000 ps plus 500 ps for the top wiring between the west edge and the partition, and it splits flop-to-flop paths between the levels evenly.

Write lanes through the partition's views
-----------------------------------------

The launch flops of a write lane and its forwarded clock hang on one leaf buffer of the partition's clock tree, so the lane's data and clock share the clock path from the ``core_clk`` pin to that leaf and part only at its output. Flat timing credits the shared path by clock reconvergence pessimism removal. The partition's view has one arc from ``core_clk`` to each ``wr_dq`` and ``ca`` pin and another to each ``wr_clk`` pin, and the top's timer cannot see that the two arcs share a path. It takes the shared path late for one arc and early for the other.

The credit lost through the view, K, is the late minus the early arrival at the lane's leaf, as the timer computes them on the extracted partition. It is lost once in the setup check and once in the hold check of every bit. The 5% derates alone account for 0.1 × C of a shared path of C, about 21 ps at SS and 15 ps at FF. The early and late arcs of the clock mux and the slews on the long clock wires add about as much again. The view's arcs hold the partition's delays without its derates, and the top applies its own 5% to them, so the top loses the whole credit.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - early arrival at the lane's leaf, ps
     - late arrival at the lane's leaf, ps
     - K, ps
   * - leaves in the core tree (run 11)
     - SS
     - 188.2 to 197.2
     - 231.5 to 241.4
     - 43.3 to 45.3
   * - leaves in the core tree (run 11)
     - FF
     - 135.9 to 141.4
     - 166.2 to 172.2
     - 30.3 to 31.3
   * - leaves on the lane trunk (run 18)
     - SS
     - 188.1 to 191.3
     - 223.2 to 227.5
     - 35.1 to 36.2
   * - leaves on the lane trunk (run 18)
     - FF
     - 130.1 to 132.5
     - 153.4 to 156.5
     - 23.3 to 24.0

The top leaves ±50 ps of its ±60 ps window to the partition. After the clock uncertainty of 25 ps for setup and 10 ps for hold, the latest data may follow the earliest clock by at most 25 ps and the earliest data may lead the latest clock by at most 40 ps, so a lane is centred at -7.5 ps. Through the view it loses K on each side, so a lane measured flat with the shared path credited, as the partition's sign-off and the hand-off table measure it, fits through the view only if it lies within -40 + K to 25 - K ps: its flat width plus 2K must stay within 65 ps. With K of 35 ps at SS this asks for a negative width, so no lane can fit through a view at SS, however narrow; at FF, with K of 24 ps, 17 ps of width is left.

A lane's width through the view grows with the whole delay from ``core_clk`` to its pins, data and forwarded clock together, by a sixth to a fifth of that sum at SS. The partition's flow keeps that delay short. A trunk of three buffers takes the root buffer straight to the four lane leaves at the north edge, and the launch flops, their output inverters and the forwarded clock stages are SLVT cells. The inverters stand in the core's top row at their pins, with the flops in the four rows below in the order of the pins, and the forwarded clock's last stage is the same inverter at its own pin. The lanes cannot be made much faster. In the shift mode a lane's outputs are timed against the mean arrival of ``scan_clk``, and flops clocked earlier than the trunk's first two buffers allow would change them less than the hold uncertainty after it.

The partition's own lane constraints keep their ±50 ps window, since its flat check with the credit is the right measure of the lanes, and a window tightened by K would ask for a negative width at SS. At the top, the write lanes are judged flat across the levels (Flat timing chapter, and the hand-off table), and the sign-off's view-based lane checks stay open with this derivation as their reason.

Scan ports outside their mode
-----------------------------

In the functional mode ``scan_en`` holds every scan mux on its data input, so a scan input has no effect, and the scan inputs are held at 0 by case analysis. They keep their shift-mode input delay against ``scan_clk``, counted from the registers' mean ``scan_clk`` arrival, which the port budgets ask for.

In the shift mode ``scan_en`` makes every scan flop take its scan input, so no data input of a scan flop is captured, and the hold checks from registers to those data inputs are removed. ``make check-scan-mux`` shows from the kit's Liberty functions that every scan flop (``SDFHx1`` to ``SDFHx4``, three flavors, three corners) takes ``SI`` and never ``D`` while ``SE`` is 1, and fails on a flop whose function is swapped. Paths from ports keep their hold checks.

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
