Run 18: the partition's write lanes, tile handshake and clock gates
====================================================================

Write lanes
-----------

Through the partitions' views the top's sign-off read the write lanes up to 17 ps outside their window (run 12), and 34.7 ps once the views were corrected (run 15), because a view cannot credit the clock path that a lane's data and forwarded clock share inside the partition. The derivation is in the Timing constraints chapter (section Write lanes through the partition's views). The lanes' launch flops, drivers and forwarded clock stages became SLVT, the drivers stand in the top row at their pins with the flops below them in pin order, and a trunk of three buffers now takes the root straight to the four lane leaves. Seven flow runs were judged with the sign-off's slack check and the project's lane script.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 11)
     - after
   * - shared clock path's late minus early at the lane leaves, SS
     - 43.3 to 45.3 ps
     - 35.1 to 36.2 ps
   * - lanes flat, data minus forwarded clock, SS
     - -37.5 to +23.9 ps
     - -23.3 to +9.2 ps
   * - lanes flat, FF
     - -19.3 to +7.4 ps
     - -15.0 to +2.4 ps
   * - lanes through a view, SS (window -40 to +25 after uncertainty)
     - -83.0 to +69.6 ps
     - -58.8 to +44.5 ps

No lane can fit its window through a view at SS, however narrow, since the lost credit alone takes 70 of its 65 ps. The row stays open as a 'tool:' row in ``signoff/pending``, and the flat timing across the levels and the hand-off table stand in.

Tile handshake
--------------

The partitions' ``tile_out_ready`` had a hold cell in place of its port buffer and another behind it, 160 ps in all, because the pin's minimum input delay of 0 let hold repair pad it. The walker returns it in the same cycle from the AND of all four partitions' ``tile_out_valid``, so its earliest change comes 85 ps after the partition registers' mean clock at FF (layout E of run 17). A minimum input delay of 60 ps removed the padding. A first attempt, tighter maximum budgets of 650 ps on ``tile_out_valid`` and 500 ps on ``tile_out_ready``, left the partition 124.5 ps short after routing, since repair could not shorten the padded input, and was taken back.

Sign-off of the partition
-------------------------

``make signoff-dte_channel`` on this layout: SIGNOFF PASS, 28 checks passed.

.. code-block:: text

   figures: bench_cycles_per_tile=16 bench_read_latency_cycles=6.98 synth_cells=24157 die_area_um2=9170.1
   core_area_um2=8759.4 cell_area_um2=6235.4 wire_length_um=2.1601e+05 power_mw=5.6303 period_ns=0.8889
   setup_slack_ns=0.01577 hold_slack_ns=0.006662 timed_endpoints=43936
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup rose from +1.0 to +15.8 ps and hold from +2.5 to +6.7 ps. The views' check passes at SS, TT and FF (run 16).

Clock gates
-----------

The flat tree figure counts the clock gates' pins since run 17 (Flat timing chapter), and with them the spread over the partition alone is 134.1 ps, since each gate stands ahead of its own subtree. One attempt was made: each gate was copied, one copy for each cluster of at most 12 nearby registers, placed at the cluster, so that the tree balanced the copies one level above the registers. It took the spread of gates and flops to 59.3 ps at SS and kept the partition's sign-off slack, with 1,298 gates in place of 74. It was not taken into this release. The equivalence checker could not prove the routed netlist with the copies (1,229 registers without a partner, inconclusive at 540 s), the clock power rose from 1.74 to 4.22 mW (19.2 mW in all against 16.9 mW, by the flow's power report at its default activity), and shift-mode hold at FF fell to +1.3 ps. The spread with the gates stays open.
