Run 20: port cells, clock gate copies and flat shift-mode hold
=============================================================

The open items of release 1.0 were taken one at a time. Each layout change was judged on partial sign-off runs of the top (``--only`` with the checks it touched) and on the project's flat timing of those runs, and the last layout of both levels then went through ``make signoff SIGNOFF_FLAGS=--record`` in the working build (2,852 s), at commit 1c004b2 (the pending items and the tree's bad input were corrected after it, in commit 1472eec).

Port cells of the top
---------------------

The four rows of port cells above the partitions came back, now with the core grid's M5 straps left in those rows wherever they keep 0.05 um from a lane's track (58 of 134). The straps join the rails to the M6 pair that runs along the rows, and so to every M7 strap. The first layout lost the vias between M1 and M2 in those rows, since the script that takes out the straps beside the lanes also took out every via whose box crossed them, and the grid check found the rails cut off. With only the vias of M3 to M5 taken out:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row dte:electrical:port_buffers: remove the row

.. list-table::
   :header-rows: 1

   * - layout
     - static drop at the port cells, VDD
     - ports without a buffer
   * - run 17, no M5 straps in the port rows
     - 18.09%
     - 0 (rows taken out again: 772)
   * - run 20, M5 straps clear of the lanes
     - 1.86%, then 1.59% in the last layout, at the west end of the rows
     - 0

ECO rounds
----------

The ECO stage's first round on the port cell layout read +15.4 ps after its repair and came out of routing and extraction at -73.8 ps: repair had put a chain of slew buffers from ``u_host_port3`` to ``u_channel3`` on nets that had no wires yet, and so no resistance or capacitance for the timer. The stage now repeats repair, routing and extraction, up to three rounds, until setup has 5 ps in hand (second round: +15.3 ps).

Flat shift-mode hold
--------------------

Most of the 2,603 flat shift-mode hold misses of release 1.0 came from the project's flat constraints, not from the layout: each copy's ``core_clk`` pin carries ``scan_clk`` in the shift mode, and the consensus arc of the partition's core clock mux clocked every core register from it, 36 to 47 ps early at SS, though with ``scan_mode`` at 1 the mux passes only its scan input. Held as the partition's own constraints hold the port, and with the ring clock held at the block's port, the release's layouts read -9.5 ps at SS and -19.1 ps at FF (Timing across the levels, section Shift-mode hold). The misses left were the write lanes' outputs, whose launch path to the pin is short against the early derates of the clock paths that the mean scan clock arrival stands for, the read lanes' data inputs, which the flat timer starts at the reference register's early arrival with no common-path credit, and two scan inputs at FF.

.. list-table::
   :header-rows: 1

   * - write lane port cells
     - flat shift hold SS / FF
     - flat lanes at SS
   * - one ``BUFx2``
     - -9.5 / -12.8 ps (release layouts, constraints corrected)
     - -29.1 to +12.4 ps
   * - one ``HB1xp67``
     - +29.6 / +5.4 ps
     - -33.7 to +34.2 ps: rise and fall 19 ps apart
   * - three ``BUFx2``
     - +36.7 / +7.6 ps
     - -39.6 to +15.9 ps

The write lane ports take three ``BUFx2`` each, the scan inputs an ``HB1xp67`` as port buffer, and the flat shift constraints give the copies' scan data inputs the scan-data hold exception from every start point, since scan flops do not capture their data input while ``scan_en`` is 1.

Clock gate copies
-----------------

Each of the partition's 74 clock gates got an ``ICGx5`` SLVT copy for every cluster of up to 20 of its registers (414 copies), placed at the cluster, with the gate outputs kept from the tree builder. Clusters of 12 to 32 were tried with ``ICGx2`` to ``ICGx5``; 20 with ``ICGx5`` gave the lowest spread at the lowest clock power that left room under 70 ps. The equivalence check of the routed partition joins each copy to its gate after ``make check-gate-copies`` has shown that each copy takes its gate's inputs; without the join it ended inconclusive with 419 registers unpaired, and with it the routed partition was proved in 8.5 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 20
   * - partition spread over every ``core_clk`` sink, SS
     - 133.8 ps
     - 56.8 ps
   * - partition pin to latest flop
     - 243.3 ps
     - 229.4 ps
   * - partition clock power at SS, the router's default activity
     - 1.82 mW
     - 2.44 mW
   * - block spread over every ``core_clk`` sink
     - 368.8 ps (counting strobe and ring registers)
     - 281.3 ps (43.0 ps without the gates)

The block's figure is set by the top's five scan clock gates, reached 211.3 ps after the clock port, which stand at the partitions' clock pins by construction. It stays open.

Block views
-----------

The 16 pins on which the block's views failed the view check in run 19 were the forwarded write clocks, not ``scan_out[4]``. The check searched a generated clock's port without going through the hierarchy, and the model writer had given each forwarded clock edge arcs beside its clock arc; the check now searches flat and the views' script takes those edge arcs out after checking that they repeat the clock arc.

Whole sign-off of the last layout
---------------------------------

.. code-block:: text

   SIGNOFF PASS dte_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  slack        44 of 48 items passed
           fail output_setup/func/SS: -0.015594 ns, u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/SS: -0.024983 ns, u_channel1/ca[6] to ch1_ca[6] [open: tool: ...]
           fail output_setup/func/TT: -0.002057 ns [open: tool: ...]
           fail output_hold/func/TT: -0.005061 ns [open: tool: ...]
   SIGNOFF OPEN dte (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 19)
     - run 20
   * - partition sign-off setup / hold
     - +15.8 / +6.7 ps
     - +12.2 / +10.5 ps
   * - top sign-off, write lanes through the views, SS
     - -10.2 / -9.1 ps
     - -15.6 / -25.0 ps ('tool:' rows)
   * - top sign-off, everything else
     - met
     - met, port buffers included
   * - flat functional setup / hold, worst corner
     - +5.7 / +16.0 ps
     - +4.0 / +10.0 ps
   * - flat shift-mode hold SS / FF
     - -55.9 / -36.1 ps
     - +29.5 / +3.8 ps
   * - flat write lanes, SS / FF
     - -23.1 to +9.3 / -14.7 to +2.6 ps
     - -40.0 to +15.9 / -21.6 to +7.2 ps
   * - strobe spread, worst lane
     - 2.2 ps
     - 1.6 ps at SS, 1.9 ps at FF
   * - Gray pointers, skew and delay at SS
     - 86.1 / 165.4 ps
     - 91.4 / 164.9 ps
   * - core clock: latest sink, spread over every sink
     - 490.0 ps, 368.8 ps
     - 492.6 ps, 281.3 ps (open)
   * - SLVT share, partition / top / die
     - 2.7 / 7.7 / 3.9%
     - 2.8 / 5.9 / 3.7%
   * - IR summed over the levels, worst rail; sign-off's top drop
     - 0.36%
     - 0.51%; 1.59% VDD at the port rows
   * - die of the block
     - 63,262.3 um2
     - 64,081.2 um2 (379.134 x 169.020 um)
   * - placed cells without fill and taps, block
     - 183,689
     - 191,200 (34,479 a partition, 53,284 at the top)

The three port cells of every write lane port cost the lanes through the views 5 to 16 ps more than one cell did, since the derates apply to each chain on its own; flat the lanes stay inside their window at both corners. ``make signoff`` failed on four steps: ``signoff-timing`` on the block's spread only; ``check-signoff-timing-fails``, whose tree case still expected the 74 gates of the release (corrected, and passed on its own afterwards); ``check-views-dte`` on two host inputs, ``host0_req_valid`` and ``host1_req_valid``, whose setup arcs in the block's views read 6 to 11 ps more pessimistic than flat at all three corners; and ``check-views-dte-fails``, whose first case found those two pins failing already. The model writer leaves out paths from one output of a cell to another, here a full adder's ``CON`` to ``SN``, which after the ECO rounds had become the worst from those inputs; the views' script now measures each data input's checks again and raises a table that falls short (commit d058db9), and with the views rebuilt both checks passed, the block's at SS, TT and FF with a worst difference of +4.9 ps (``por_rst_n`` at FF). The partition's view check, ``equiv-routed``, ``check-gate-copies-fails``, the physical checks, the gate-level runs, the hand-off and ``check-handoff-fails`` passed.
