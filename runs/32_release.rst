Run 32: release 1.4
===================

A clean clone of commit 1e5d4eb with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, 4,013 s, sign-off 1.6d. The commit differs from run 31's only in the shift-mode tree check's bad input. Both levels were rebuilt from synthesis to GDS, and both final DEFs are byte for byte those of run 31 and of the last layout of run 30. The checkout stayed clean but for the hand-off table, which the lane measurement writes from this run's sessions and which is committed with this record.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   SIGNOFF PASS dte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == check-signoff-timing-fails
   bad input top_shift_tree: FAIL: spread 247.7 ps, over 100
   bad input block_lanes: FAIL: ch1_lane1 SS: write data -41.4 to +132.6 ps of the forwarded clock, outside +/-60
   signoff timing: every bad input fails
   == check-handoff-fails
   handoff: the read and the manifest fail on every bad input, as they must
   exit 0

Both levels pass every check at the release bars with nothing pending, and every measurement and failure case of the project's own passes. Release 1.4 is this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (runs 26 to 28)
     - release 1.4 (run 32)
   * - block sign-off
     - FAIL, on the write lanes' 'tool:' rows
     - PASS, 30 checks
   * - write lanes in the block's sign-off, setup / hold at SS
     - -15.5 / -24.9 ps
     - +2.3 / +5.3 ps
   * - worst register setup in the block's sign-off at SS
     - +3.8 ps (tile handshake)
     - +32.1 ps
   * - partition sign-off, setup / hold
     - +12.2 / +10.5 ps
     - +52.2 / +13.5 ps
   * - flat shift-mode hold at FF
     - +3.6 ps
     - +12.3 ps
   * - core clock spread at SS, scan clock spread at SS
     - 77.5 ps, 95.7 ps
     - 85.1 ps, 90.5 ps
   * - die
     - 64,081 um2
     - 64,593 um2
   * - static drop at the top, sign-off
     - 1.59%
     - 1.38%

The figures of the block's flat timing are those of run 30's last layout: functional +2.2 ps setup and +5.2 ps hold at SS, both on the write lanes, whose data lie -44.8 to +32.8 ps from their forwarded clocks at SS and -23.7 to +11.6 ps at FF.
