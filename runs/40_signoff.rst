Run 40: make signoff on the top of run 39
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build on commit b74a225, 106 minutes. The partition is that of run 37. A new checkout streams the partition's GDS again, and the stream writes the time into the file, so the top's first sign-off on the new top (with ``--record``, outside ``make signoff``) failed its ``levels`` check: no run of the partition's own had judged that GDS, and the top's power left out the partitions' 23.2 mW. ``make signoff`` signs off the partition first, so both checks passed there. The top's settings of b74a225 differ from 0c0ae9a's only in comments, so the top was laid out again at the start of the top's step, and its final DEF is byte for byte that of run 39's layout c.

.. code-block:: text

   SIGNOFF PASS dte_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   dte figures: setup +3.6 ps (ch2_wr_dq[10] at SS), +14.0 ps at the registers (host1_req_data[37] at SS),
     hold +6.3 ps (a scan hop at FF, shift mode), power 113.5 mW, cell area 6,916.6 um2, wire 498,297 um,
     static drop 1.19% on VDD, mutants 28 of 30
   make signoff: failed: check-signoff-timing-fails

The records of both levels were renewed from this run (commit 8758a75); the partition's figures did not change.

Flat timing across the levels (``make signoff-timing``), on both sign-off runs' netlists and parasitics:

.. code-block:: text

   dte func SS: setup +3.6 ps (ch2_wr_dq[10]), hold +6.5 ps (ch2_ca[7]); host inputs +5.0 ps
   dte func FF: setup +24.1 ps, hold +8.3 ps
   dte shift SS: hold +22.4 ps; shift FF: hold +6.3 ps (a scan hop in u_host_port3)
   core_clk SS: partition pins 233.8 to 242.7 ps, pin to flops 233.6 to 233.8 ps; top's registers 450.8 ps on
     average, partitions' 453.8 to 462.8 ps; latest sink 476.5 ps (a partition's register); spread 71.9 ps,
     36.9 ps without the clock gates
   core_clk FF: latest sink 330.8 ps (a lane flip-flop), spread 62.9 ps
   scan_clk SS: 539.5 ps (the top's ring register) to 629.6 ps (a partition's register), spread 90.0 ps
   scan_clk FF: spread 69.0 ps
   write lanes: -43.5 to +31.4 ps at SS, -23.4 to +10.9 ps at FF, all 16 met; strobe spread 2.8 ps at worst
   Gray pointers: 93.9 ps skew, 170.4 ps delay at SS; clock-path slew 166.1 ps at most against Liberty's 320 ps
   signoff timing: every figure within its bar

Both rows of ``signoff/pending`` are met and were taken out. The physical checks passed: SLVT 3.1% in the partition, 13.2% at the top and 6.3% over the die; static drop summed over the levels 0.55% at worst (``VSS`` at the top's cells, 3.48 mV). The cell count gives 162,188 placed standard cells (27,524 a partition, 52,092 at the top) and 8,614 hold cells, 213 of them on the chains and 5,349 functional ones at the top. The view checks of both levels passed at SS, TT and FF, the gate-level runs, the hand-off, the scan shift through all 36 chains and the routed partition's equivalence proof passed, and every other failure case failed on its bad input as it must.

The one failed step was a failure case. Its bad input, 300 ps behind ``u_channel1``'s scan clock pin, failed the flat timing as it must (shift hold -244.4 ps at SS on 749 endpoints), but its expected line, a hold miss from ``scan_in`` into ``u_channel1`` among the ten worst, did not appear: the late copy moves the block's mean scan clock arrival, and on this layout the register nearest that mean, from which the ports' budgets count, is one of ``u_channel1``'s late registers (``u_write_fifo.g_entry[0].data[72]``, traced in the bad session), so hold fails at the block's outputs and the inputs into the copy gain. Commit 4471105 sets the expectation to a hold miss at a host response or write lane output, and ``make check-signoff-timing-fails`` then passed alone, with every bad input failing.

The landing checks (``.ci/run``, 16 steps) passed in a clean clone of commit 0c0ae9a with an empty HOME, 1,226 s, beside the top's first sign-off.
