Run 36: release 1.5
===================

Release 1.5 takes the hold cells off the scan chains (runs 33 to 35). A clean clone of commit 2ef8835 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt both levels from synthesis to GDS and ran, in this order, the partition's whole sign-off, its view check and failure case, the routed partition's equivalence proof, the gate copies' failure case, the top's whole sign-off, the project's flat timing and physical measurements with their failure cases, the gate-level runs and their failure case, the hand-off, the block's view check and its failure case, the hand-off's failure case, the scan shift test through all 36 chains and its failure case, the cell count and the failure cases of the cell count and the scan hop summary. It took 6,361 s, about 30 minutes more than release 1.4's run, since the landing checks ran beside it for 14 minutes and the gate-level failure case ran 31 minutes. No step failed.

.. code-block:: text

   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff timing: every figure within its bar
   signoff physical: PASS, reports in build/signoff_physical
   equivalence: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   scan shift: PASS, 8 chains
   scan shift: PASS, 36 chains
   view check dte SS: pins failing: 0
   make handoff: inputs of signoff dte (PASS) unchanged

The final DEFs of both levels are byte for byte those of the working build's last layouts of run 35, from which the pictures in ``runs/`` and the cell table were made. The GDS files differ from the working build's only in their headers' dates. The landing checks (``.ci/run``, 16 steps) passed in a clean clone of the same commit with an empty HOME in 820 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 32)
     - release 1.5 (run 36)
   * - placed standard cells, block (partition, top)
     - 192,467 (34,695, 53,687)
     - 153,492 (27,745, 42,512)
   * - hold cells, block
     - 43,712
     - 8,091
   * - hold cells on the scan chains, partition and top
     - 7,189 and 7,618
     - 36 and 14
   * - hold cells on functional paths, partition and top
     - 733 and 4,358
     - 997 and 3,897
   * - repair and port buffers, partition and top
     - 1,278 and 9,647
     - 1,264 and 6,505
   * - scan inputs behind a hold cell, block
     - 33,228 of 49,951
     - 137
   * - power on the sign-off's workload at TT, partition and top
     - 5.742 and 112.1 mW
     - 5.739 and 112.0 mW
   * - cell area in the sign-off, partition and top
     - 6,276 and 6,684 um2
     - 5,853 and 5,994 um2
   * - partition sign-off, setup and hold
     - +52.2 and +13.5 ps
     - +47.8 and +9.2 ps
   * - top sign-off, setup and hold
     - +2.3 and +5.3 ps
     - +3.8 and +6.6 ps
   * - flat functional setup and hold at SS
     - +2.2 and +5.2 ps
     - +3.8 and +6.8 ps
   * - flat shift-mode hold at SS and FF
     - +49.6 and +12.3 ps
     - +23.4 and +4.2 ps
   * - ``core_clk`` spread over every sink, SS and FF
     - 85.1 and 67.2 ps
     - 88.9 and 62.6 ps
   * - ``scan_clk`` spread over the registers of both levels, SS and FF
     - 90.5 and 56.9 ps
     - 84.6 and 55.7 ps
   * - write lanes flat, data less clock at SS
     - -44.8 to +32.8 ps
     - -43.2 to +31.2 ps
   * - static IR drop in the top's sign-off
     - 1.38%
     - 1.60%
   * - SLVT share over the die
     - 4.2%
     - 5.9%

The cell table by class is generated into the Floorplan chapter (section Cells). Power on the workload hardly moved, by 0.1%, so the cells taken out drew little of it on that workload, while the partition's chains now run 31.1 mm of wire against 11.7 mm. Power was not broken down by class. The SLVT share of the top rose from 9.6% to 14.4%, within the bar of 28%, and its cause was not traced.

Not checked
-----------

``make check-floorplan`` is not part of ``make signoff``. It passed on the same layouts in the working build and in the landing checks. The layouts were judged flat only once routed (README, weaknesses). The hand-off's stamps read the commit with ``-dirty``, because the flat timing rewrites ``doc/hand_off_table.rst`` in the checkout before the hand-off is stamped; the committed table is the one that this run wrote.
