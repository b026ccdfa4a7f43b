Run 38: the repaired RTL from a clean clone
===========================================

A clean clone of commit ca7c6d1 with an empty build folder built both levels to GDS with ``make final-dte``. The partition's final DEF is byte for byte that of the working build of run 37. The top was built there again after each of the two top changes of run 37 that followed (commits 6edae8b and f93875f), the last one copied into the clone's checkout before it was committed, with the same content, and its final DEF was copied into the working build for run 37's sign-off. The checkout was then brought to commit 3d1e4f8, which adds only the partition's recorded figures, and ``make signoff SIGNOFF_FLAGS=--release`` found both layouts current and went straight to the sign-off. Before the top's sign-off began, the checkout was brought to commit 32d05b3, which adds only the top's recorded figures and run 37's record.

.. code-block:: text

   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s

Both levels passed at the release bars, their figures compared with the record. Between them ran the partition's view check and its failure case, the routed partition's equivalence proof and the gate copies' failure case. The project's flat timing and the steps after it were running when this record was written. The project's flat timing of the same layouts, run in the working build in run 37, misses the core clock's spread (111.2 ps) and the scan clock's (145.7 ps), so this run's ``make signoff`` will end with that step failed.

The landing checks (``.ci/run``, 16 steps) passed in a clean clone of commit f93875f with an empty HOME in 858 s, beside the top's sign-off of run 37.
