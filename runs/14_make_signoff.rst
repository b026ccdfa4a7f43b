Run 14: make signoff from a fresh build folder
==============================================

``make signoff`` in a clean clone of commit e2c01d3 with an empty build folder: synthesis of both levels, their layouts to GDS, the whole sign-off of the partition and then of the top, and the project's own measurements with their failure cases. It took 67 minutes 48 seconds of wall time on the machine's 15 cores, while two other runs shared them.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   == signoff-dte
   SIGNOFF OPEN dte (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
   == signoff-timing
   FAIL: setup func SS: WNS -186.1 ps, TNS -23138.2 ps, 507 failing endpoints
   FAIL: hold shift SS: WNS -174.7 ps, TNS -79905.9 ps, 1195 failing endpoints
   FAIL: hold shift FF: WNS -100.7 ps, TNS -71835.8 ps, 1881 failing endpoints
   == check-signoff-timing-fails
   signoff timing: every bad input fails
   == signoff-physical
   signoff physical: PASS
   == check-signoff-physical-fails
   7 passed, 0 failed
   make signoff: failed: signoff-timing

The fresh build gave the same layouts as the working build: the flow's figures after routing (partition setup +0.3 ps and hold -0.4 ps, top setup +15.7 ps and hold +18.2 ps, no routing violation at either level) and every figure of the own measurements equal those of runs 11 to 13. The partition's record check passed against ``runs/signoff.csv``. ``make signoff`` ends in failure because the flat timing misses listed in ``signoff/pending`` stand; every other step passed or was open as listed.
