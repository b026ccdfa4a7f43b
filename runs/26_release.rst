Run 26: release 1.3
===================

A clean clone of commit c4e45c5 with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, 3,318 s. It rebuilt both levels to GDS, ran the whole sign-off of each at the release bars, the project's own measurements and checks with their failure cases, both levels' view checks and the hand-off. The checkout stayed clean, and the layouts of both levels came out identical to those of run 25's last layout, so the hand-off table committed with the change matched.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   OPEN  slack        44 of 48 items passed [the write lanes' 'tool:' rows, -15.5 ps setup and -24.9 ps hold at SS]
   FAIL  record       17 of 18 items passed
           fail cell_area_um2: 6153.4, recorded as 6494.3 (within 130)
   SIGNOFF FAIL dte (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults
   make signoff: failed: signoff-dte

The partition is signed off at the release bars, with +12.2 ps of setup and +10.5 ps of hold at worst, as in run 24. The block is not signed off. Its run fails slack only on the write lanes through the partitions' views, the 'tool:' rows of ``signoff/pending``, which the release bars do not allow, and ``record``: the top's cell area came out 5.3% under the figure recorded for release 1.2, beyond the 2% that the check allows, because the new layout needed fewer repair and hold cells. The figures were then recorded from this layout with ``--record`` (``runs/signoff.csv``), so the next run compares against them. Every other check of the top passed: the shift mode at SS, TT and FF (hold +39.9 ps at SS, +12.9 ps at FF, and +45.9 ps at SS at the ports that the partitions drive), the tile handshake between partitions at +3.8 ps of setup at SS, ``sdc``, ``constrained``, ``exceptions`` and ``clocks``.

The project's own measurements, every one within its bar:

.. code-block:: text

   dte (flat)  mode   corner  setup WNS  hold WNS
               func   SS      4.0        10.0
               func   FF      27.8       17.0
               shift  SS      142.3      35.7
               shift  FF      281.8      3.6
   write lanes flat: -40.0 to +15.5 ps at SS, -21.6 to +6.9 ps at FF, all 16 met; strobe spread 1.9 ps at worst
   Gray pointers: 91.4 ps skew, 164.9 ps delay at SS
   core_clk: partition pins 215.9 to 217.9 ps; block latest sink 467.9 ps, spread 77.5 ps, the five scan gates
     held shut and listed apart (189.7 to 321.7 ps)
   scan_clk in the shift mode: block 95.7 ps spread over both levels, partitions 26 to 52 ps behind the top on average
   SLVT 2.8% partition, 8.0% top, 4.1% over the die; IR summed 0.61% at worst (sign-off: 1.59% top, 0.23% partition)
   four-state run, floorplan targets: PASS; gate-level random runs of both levels: PASS
   equiv-routed: EQUIVALENT
   view checks: dte_channel PASS at SS, TT and FF (worst -1.0 ps); dte PASS at SS, TT and FF (worst +1.4 ps)
   failure cases: check-views-fails, check-gate-copies-fails, check-signoff-timing-fails,
     check-signoff-physical-fails, check-gatesim-fails, check-views-dte-fails, check-handoff-fails: each passed

The placed standard cells without fill and taps are 185,547: 34,479 in each partition and 47,631 at the top, against 51,176 at the top in run 24. The layout pictures in ``runs/`` are of this run. CI was run afterwards in another clean clone on the commit that records this run.
