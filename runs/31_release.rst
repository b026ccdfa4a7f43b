Run 31: first release run of 1.4
================================

A clean clone of commit 0376256 with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, 3,969 s, sign-off 1.6d. Both levels were rebuilt from synthesis to GDS. The partition's final DEF is byte for byte that of run 30, and so is the block's, the last layout of run 30.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   SIGNOFF PASS dte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ...
   bad input top_shift_tree: Error: timing_session.tcl, 111 STA-2509
   make signoff: failed: check-signoff-timing-fails

Both levels passed every check at the release bars, the record included, with ``signoff/pending`` empty. Every measurement of the project's own passed (``signoff-timing``, ``signoff-physical``, the gate-level runs, the hand-off and both levels' view checks), and every failure case but one failed on its bad input as it must.

The one that did not is the shift-mode tree check's bad input ``top_shift_tree``. It puts 150 ps on the wire from the scan clock gate of ``u_channel1`` to the partition's scan clock pin. That wire now starts at the last of the delay cells that the tree stage puts behind each gate, so the timer found no arc from the gate's output to the pin and stopped the session, and the case ended in an error rather than in the check's failure. A check that cannot run on its bad input is not a shown failure, so the release was not taken from this run. The bad input now takes the last delay cell as the wire's driver where there is one (commit 1e5d4eb); on this run's layouts it fails the spread as it must:

.. code-block:: text

   bad input top_shift_tree: FAIL: spread 247.7 ps, over 100

No design file, flow setting or layout changed after this run. Run 32 repeats it on 1e5d4eb.
