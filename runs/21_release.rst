Run 21: release 1.1
===================

A clean clone of commit b45b80e with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, which now also builds the hand-off and runs both levels' view checks with their failure cases. A first attempt stopped at the top's floorplan when the disk filled (``ODB-0172``, no space left on device); old experiment folders outside the project were removed and the run was started again from an empty build folder. The fresh build reproduced the layouts of run 20: the flow's figures of both levels were the same to the tenth of a picosecond, and the top's record check passed against ``runs/signoff.csv``. ``make signoff`` took 3,084 s.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   PASS  record       18 of 18 items passed
   FAIL  slack        44 of 48 items passed
           fail output_setup/func/SS: -0.015594 ns, u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/SS: -0.024983 ns, u_channel1/ca[6] to ch1_ca[6] [open: tool: ...]
           fail output_setup/func/TT: -0.002057 ns [open: tool: ...]
           fail output_hold/func/TT: -0.005061 ns [open: tool: ...]
   SIGNOFF FAIL dte (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The partition is signed off at the release bars. The block is not signed off: its run fails only on the write lanes through the partitions' views, the 'tool:' rows of ``signoff/pending``, which the release bars do not allow. Every other check of the top passed, port buffers and IR drop included.

The project's own measurements:

.. code-block:: text

   dte (flat)  mode   corner  setup WNS  hold WNS
               func   SS      4.0        10.0
               func   FF      27.8       17.7
               shift  SS      138.9      29.5
               shift  FF      281.7      3.8       PASS
   dte_channel func and shift, SS and FF: met (setup +12.3 ps, hold +5.4 ps at worst)
   write lanes flat: -40.0 to +15.9 ps at SS, -21.6 to +7.2 ps at FF, all 16 met; strobe spread 1.9 ps at worst
   Gray pointers: 91.4 ps skew, 164.9 ps delay at SS
   core_clk tree: partition alone 56.8 ps spread, 229.4 ps pin to flops (PASS); block: latest sink 492.6 ps,
     spread 281.3 ps, 43.0 ps without the gates, earliest g_partition_scan_gate[3]/CLK at 211.3 ps: FAIL
   SLVT 2.8% partition, 5.9% top, 3.7% over the die; IR summed 0.51% at worst: PASS
   four-state run, floorplan targets: PASS; gate-level random runs of both levels: PASS
   equiv-routed: EQUIVALENT, with the 414 clock gate copies joined to their gates
   view checks: dte_channel PASS, dte PASS at SS, TT and FF (worst +4.9 ps, por_rst_n at FF)
   failure cases: check-views-fails, check-gate-copies-fails, check-signoff-timing-fails,
     check-signoff-physical-fails, check-gatesim-fails, check-views-dte-fails, check-handoff-fails: each passed

``make signoff`` ended with two failed steps, ``signoff-dte`` and ``signoff-timing``: the block's sign-off on the 'tool:' rows, and the project's flat timing on the block's clock spread counted with the clock gates, both listed open. ``make handoff`` built and read back every hand-off file. The lane table that ``make signoff`` writes into ``doc/`` came out with the same figures but other fingerprints for the two SS parasitics files, whose headers the extraction dates, so the checkout was changed when the hand-off stamped its files and they read ``b45b80e...-dirty``, as in run 19. Not run: CI in this clone, which the landing runs on the commit that records this run. Not run: CI in this clone, which the landing runs on the commit that records this run.
