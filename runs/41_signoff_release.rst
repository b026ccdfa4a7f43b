Run 41: make signoff at the release bars in the working build
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in the working build of run 40 on commit 4471105, which adds to the files of run 40 only the records of both levels, the empty ``signoff/pending``, the generated cell and hand-off tables and the flat shift-hold failure case's expectation. It found both layouts current and built nothing, and took 77 minutes.

.. code-block:: text

   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed (dte_channel)
   SIGNOFF PASS dte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (dte)
   signoff timing: every figure within its bar
     core_clk spread 71.9 ps at SS, 62.9 ps at FF; scan_clk spread 90.0 ps at SS, 69.0 ps at FF
     flat setup +3.6 ps and hold +6.5 ps at SS; shift hold +22.4 ps at SS and +6.3 ps at FF
   signoff timing: every bad input fails
   signoff physical: PASS
   view checks of both levels at SS, TT and FF, gate-level runs, hand-off, scan shift through 36 chains,
   cell count, equivalence of the routed partition, and every failure case: passed

Every figure is that of run 40, since the layouts and the extraction are the same. ``make signoff`` ended with no failed step, so the top laid out again on the partition of run 37 is signed off in this build, with the project's own checks.

The landing checks (``.ci/run``, 16 steps) passed in a clean clone of commit 4471105 with an empty HOME, 1,718 s, beside this run's partition sign-off.

Not run: a clean clone with a fresh build folder through ``make signoff``, which a release needs, so no release is declared on these layouts.
