Runs
====

Each run that decided something has a record beside this table. Slacks are setup slacks at SS with 5% derates and 25 ps uncertainty. Hold, overflow and DRC are measured only where a layout has reached clock tree synthesis or routing. Run 07's figures are the flow's own, not the sign-off command's; runs 11 and 12 are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - ``dte_channel``
     - synthesis
     - -137.6
     - -50,680
     - not run
     - not run
     - not run
     - 6,041
   * - 01
     - ``dte``
     - synthesis
     - -53.0
     - -5,544
     - not run
     - not run
     - not run
     - 6,451
   * - 02
     - ``dte_channel``
     - synthesis, depth 8
     - +66.3
     - 0
     - not run
     - not run
     - not run
     - 4,644
   * - 03
     - ``dte``
     - synthesis
     - +75.7
     - 0
     - not run
     - not run
     - not run
     - 6,489
   * - 04
     - ``dte_channel``
     - placement
     - +66.7 (write lanes -182.4)
     - 0 (-14,000 with the write lanes)
     - not run
     - not run
     - not run
     - 5,624
   * - 04
     - ``dte``
     - placement
     - +48.2 (write lanes -173.4)
     - 0 (-52,600 with the write lanes)
     - not run
     - not run
     - not run
     - 44,258 with partitions and SRAMs

   * - 07
     - ``dte_channel``
     - detailed route
     - +0.5 SS, +17.7 FF
     - 0
     - +4.2 SS, +7.3 FF
     - 0
     - 0 (router)
     - 30,175 cells, 68.7%
   * - 08
     - ``dte_channel``
     - placement
     - +58.9 (write lanes -236.3)
     - 0 (-14,020 with the write lanes)
     - not run
     - not run
     - not run
     - 5,656
   * - 08
     - ``dte``
     - placement
     - +60.8 (write lanes -227.1)
     - 0 (-52,737 with the write lanes)
     - not run
     - not run
     - not run
     - 44,269 with partitions and SRAMs
   * - 09
     - ``dte``
     - global route (detailed route failed)
     - -116.9 after global route
     - not recorded
     - -40.0
     - 0
     - 2,853 (router)
     - not recorded
   * - 10
     - ``dte``
     - detailed route, trials of the stack's floorplan
     - see the record
     - 
     - 
     - under 115% of tracks
     - 2,853 down to 0
     - 
   * - 11
     - ``dte_channel``
     - whole sign-off, SIGNOFF PASS
     - +1.0
     - 0
     - +2.5
     - 0
     - 0 (deck and router)
     - 6,266
   * - 12
     - ``dte``
     - whole sign-off, misses listed as open
     - -17.1 (write lanes through the views; +29.0 for the rest)
     - -6,140 (the write lanes)
     - -17.0 (write lanes), -258.8 in the shift mode
     - 0
     - 0 (deck and router)
     - 5,934 (top cells)
   * - 15
     - ``dte``
     - sign-off slack on corrected partition views
     - -34.7 (write lanes through the views; all else met)
     - not recorded
     - -33.4 (write lanes)
     - 0
     - 0 (router)
     - not recorded
   * - 17
     - ``dte``
     - detailed route and ECO, scan clock across the levels (layout I)
     - +33.1 (flow, write lanes left out)
     - 0
     - +18.4
     - 0
     - 0 (router)
     - not recorded
   * - 18
     - ``dte_channel``
     - whole sign-off, SIGNOFF PASS
     - +15.8
     - 0
     - +6.7
     - 0
     - 0 (deck and router)
     - 6,235
   * - 19
     - both
     - release 1.0: partition SIGNOFF PASS at the release bars; top fails only its open items
     - partition +15.8; top -10.2 (write lanes through the views), all else met
     - 
     - partition +6.7; top -9.1 (write lanes)
     - 0
     - 0 (deck and router)
     - 6,235 and 6,040
   * - 20
     - both
     - port cells, clock gate copies, flat shift hold; ``make signoff`` in the working build: partition PASS, top open only on the 'tool:' rows
     - partition +12.2; top -15.6 (write lanes through the views), all else met
     - 
     - partition +10.5; top -25.0 (write lanes)
     - 0
     - 0 (deck and router)
     - 6,274 and 6,494
   * - 21
     - both
     - release 1.1 from a fresh build folder: partition SIGNOFF PASS at the release bars; top fails only its 'tool:' rows
     - partition +12.2; top -15.6 (write lanes through the views), all else met
     - 
     - partition +10.5; top -25.0 (write lanes)
     - 0
     - 0 (deck and router)
     - 6,274 and 6,494

.. list-table::
   :header-rows: 1

   * - record
     - subject
   * - ``01_first_synthesis.rst``
     - first synthesis of both levels, the causes of the first misses
   * - ``02_partition_depth.rst``
     - partition retiming and the write FIFO depth
   * - ``03_top_retiming.rst``
     - top retiming
   * - ``04_placement.rst``
     - placement of both levels, the setup repair and the write lanes
   * - ``05_protocol_models.rst``
     - the protocol models and the faults they found
   * - ``06_bench.rst``
     - the testbench on the RTL, its figures and the design faults it found
   * - ``07_partition_clock_trees.rst``
     - the partition's clock trees, write lanes and routing
   * - ``08_landing_checks.rst``
     - the landing checks in a clean clone and the figures of that build
   * - ``09_top_clock_tree.rst``
     - the top's clock tree, global routing and the failed detailed routing
   * - ``10_top_routing.rst``
     - the SRAM stack's floorplan and pin placement that let the top route
   * - ``11_partition_signoff.rst``
     - the partition's whole sign-off
   * - ``12_top_signoff.rst``
     - the top's whole sign-off runs
   * - ``13_own_measurements.rst``
     - the project's own measurements across the levels on the signed-off layouts
   * - ``14_make_signoff.rst``
     - ``make signoff`` from a fresh build folder
   * - ``15_partition_views.rst``
     - the cause of the views' short arcs, and the top timed on corrected views
   * - ``16_view_check.rst``
     - the partition's views against flat timing
   * - ``17_top_scan_clock_port_cells.rst``
     - the top's scan clock across the levels, its port cells and its ECO stage
   * - ``18_partition_lanes.rst``
     - the partition's write lanes, the tile handshake and the clock gate copies that were not taken
   * - ``19_release.rst``
     - release 1.0 from a clean checkout and a fresh build folder
   * - ``20_port_cells_gate_copies.rst``
     - port cells with their rows fed, ECO rounds, the flat shift-mode hold, the clock gate copies and the block's views
   * - ``21_release.rst``
     - release 1.1 from a clean checkout and a fresh build folder
   * - ``22_eco_and_scan_clock.rst``
     - delay cells for hold only, the ECO stage's kept rounds and shift-mode changes, the clock gate count and the scan clock across the levels
   * - ``23_port_fed_partition_clock.rst``
     - the partitions' clock pins fed from the port, with joined views, tried and not taken
   * - ``24_release.rst``
     - release 1.2 from a clean checkout and a fresh build folder
   * - ``25_partition_clock_branch.rst``
     - the partitions' clock pins on a branch of the port's tree, the stand-in clock that the sign-off accepts, and the flow's findings on the way
   * - ``26_release.rst``
     - release 1.3 from a clean checkout and a fresh build folder
   * - ``27_release_confirmed.rst``
     - release 1.3 again from a clean checkout, on the figures recorded from run 26
   * - ``28_release_ff_tree.rst``
     - release 1.3's layouts from a clean checkout, with the clock trees measured at FF and the resets run at gate level
   * - ``29_eco_signoff_extraction.rst``
     - the cause of the flow's optimism on the tile handshake, and the ECO stage judged on the sign-off's extraction of each round's DEF
   * - ``30_write_lanes_at_the_top.rst``
     - the write lanes' launch flops and forwarded clocks at the top: six layouts of the top judged flat, the port rows' straps moved clear of the lanes, and the ECO's slew rounds
   * - ``31_release.rst``
     - the first release run of 1.4: both levels signed off, one failure case of the project's own failed
   * - ``32_release.rst``
     - release 1.4 from a clean checkout and a fresh build folder, both levels signed off
   * - ``33_scan_hop_diagnosis.rst``
     - the hold cells of release 1.4's layouts by class and stage, and the shift-mode slack of every scan hop by the clock that it crosses
   * - ``34_scan_order.rst``
     - the scan chains built again in the order of the tree, the chains' own hold margin and no functional hold check into the scan inputs
   * - ``35_top_balance.rst``
     - the ECO stage's removal of the top's scan hold cells, and the top's clock balance after its lane branches, three layouts judged flat
   * - ``36_release.rst``
     - release 1.5 from a clean checkout and a fresh build folder, both levels signed off, with the before-and-after table
   * - ``37_rtl_repairs.rst``
     - the RTL repairs laid out again: eleven layouts, with the flow's and the partition constraints' fixes for the misses found on the way
   * - ``38_release.rst``
     - the repaired RTL's layouts from a clean clone, both levels signed off there at the release bars, the project's own checks not finished at landing
   * - ``39_clock_balance.rst``
     - the cause of run 37's two flat clock spread misses, the top's clock balance on global routes aimed at the routed partition's insertion, the ring's scan gate placed by the shift mode's arrivals, three layouts of the top judged flat
   * - ``40_signoff.rst``
     - ``make signoff`` with ``--record`` on run 39's last layout in the working build: both levels signed off, the project's own checks
   * - ``41_signoff_release.rst``
     - ``make signoff`` at the release bars in the working build on run 40's records
