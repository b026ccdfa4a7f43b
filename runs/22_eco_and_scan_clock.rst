Run 22: the top's repair and ECO stage, the clock count and the scan clock across the levels
============================================================================================

The partition was not changed. Each top layout below was judged by a partial sign-off of the top (``--only parasitics,slack,electrical``, with ``clocks``, ``constrained``, ``sdc`` and ``exceptions`` on the first) and by ``make signoff-timing`` on that run's netlist and parasitics, with the partition's files of run 21.

Delay cells and the ECO stage
-----------------------------

In the first top layout of this run, from the RTL and settings of release 1.1, the ECO stage's third round turned -7.8 ps into -62.4 ps. The worst path ran from an SRAM's read data through a chain of slew buffers of the rounds, one of them driving 19 fF with a 97 ps edge, and through an ``HB1xp67`` that setup repair had placed as a rebuffer: 590 of the top's rebuffers were delay cells, which the flow had allowed from the clock tree on for hold repair. The delay cells are now kept from setup and slew repair. Each ECO round's database is saved with its slack, rounds run only while the layout misses its aim, and a second session finishes the best round (Floorplan chapter, section Routing).

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, write lanes left out)
     - release 1.1 settings
     - delay cells for hold only
   * - setup and hold after detailed routing
     - -9.1 ps, +17.1 ps (run 21)
     - +11.9 ps, +18.2 ps
   * - ECO
     - one round, +10.9 ps
     - none needed

The rounds stay unreliable where they are needed. On a layout that detailed routing left at -0.6 ps, the first round read +0.2 ps in its own session and -5.8 ps when its database was read and extracted afresh, and the next two rounds fell to -15.7 and -44.4 ps. That layout was not taken.

Counting the clock gates
------------------------

The tree script now counts a clock gate where its output carries ``core_clk`` (review finding MG2). The top's five scan gates, shut by ``scan_mode`` in the functional mode, are listed apart. On run 21's layouts the block's spread is 75.2 ps, and on this run's 68.5 ps, against 281.3 ps in run 21 as counted then. A latch-free replacement of those gates was reviewed and withdrawn (findings MG1 to MG7). The bad input ``top_tree_held`` frees the gates and fails the figure at 275.6 ps.

Scan clock across the levels
----------------------------

The tree script also measures ``scan_clk`` in the shift mode over the registers of both levels (review finding PC1). On the first layout it spread 134.9 ps at SS: the top's ring registers, behind the ring's scan gate on the level of the partition pins, lay 38 ps ahead of the top's core registers, and the partitions' registers some 60 ps behind them. Flat shift-mode hold also missed by 3.5 ps at FF, at ``scan_in[6]`` into ``u_channel0``.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - scan_clk spread SS
     - flat shift hold FF
     - tile handshake setup in sign-off, SS
   * - none
     -
     - 134.9 ps
     - -3.5 ps
     - +0.5 ps
   * - scan input port cells ``HB3xp67``
     - placement
     - 129.5 ps (another layout)
     - +3.5 ps
     - -2.5 ps
   * - the same, ``ICGx2`` at the partitions' scan pins, ring gate behind the top's root
     - ECO
     - 84.3 ps (the timer on the first layout, the changes made in its session)
     - not run
     - -0.7 ps
   * - scan input port cells ``HB3xp67``, ring gate behind the top's root
     - ECO
     - 98.0 ps
     - +1.8 ps
     - +0.5 ps

The last row is the layout taken. Its ECO stage swapped the 36 port cells and moved one clock pin, and detailed placement moved 9 cells beside them: 45 cells. The first detailed routing of the placement-stage variant left 3 violations at an SRAM read data pin hemmed in by its neighbours and a strap. The router's cleanup now also frees the nets of the instance's pins within 1 um of a knot that stays, which routed it clean.

Results of the layout taken
---------------------------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 274 s
   OPEN  slack        44 of 48 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 274 s
   figures: period_ns=0.8889 setup_slack_ns=-0.015629 hold_slack_ns=-0.024997

The four open slack items are the write lanes' 'tool:' rows, at the same -15.6 ps (setup) and -25.0 ps (hold) at SS as in run 21. ``make signoff-timing``: every figure within its bar.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - flat setup and hold, func
     - +0.6 ps, +10.0 ps
     - +27.8 ps, +13.3 ps
   * - flat setup and hold, shift
     - +145.9 ps, +20.3 ps
     - +279.6 ps, +1.8 ps
   * - ``core_clk``: latest sink, spread, held scan gates
     - 481.9 ps, 68.5 ps, 206.2 to 306.1 ps
     -
   * - ``scan_clk`` spread over both levels (partition alone)
     - 98.0 ps (70.5 ps)
     -
   * - write lanes, data minus clock
     - -40.0 to +15.9 ps
     - -21.6 to +7.2 ps
   * - Gray pointer skew and delay
     - 91.4 ps, 164.9 ps
     - 43.0 ps, 77.1 ps

The worst flat shift-mode hold at FF is now at the top ring's reset synchronizer (``por_rst_n`` to ``u_ring_reset_sync``), since the ring registers take ``scan_clk`` later. The margins of this layout are thin: +0.5 ps on the tile handshake in the sign-off, +0.6 ps flat at SS, +1.8 ps of flat shift hold at FF and 2.0 ps under the scan clock's spread bar.
