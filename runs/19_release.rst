Run 19: release 1.0
===================

A clean clone of commit b8669dc with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff``, ``make check-views-dte`` and ``make check-handoff-fails``. Commit 2c6cf65, which adds only the top's record of main figures (``runs/signoff.csv``, written by a whole sign-off of the same layout in the working build with ``--record``), was pulled into the clone before the top's sign-off read its record; the release is commit 2c6cf65. The fresh build reproduced the working build's layouts: the flow's figures of both levels were the same to the tenth of a picosecond. ``make signoff`` took 2,884 s.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == check-views-dte_channel
   view check dte_channel: PASS at SS TT FF
   == signoff-dte
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 772 ports meet logic with no buffer or pad between [open: ...]
   FAIL  slack        46 of 48 items passed
           fail output_setup/func/SS: -0.010177 ns, u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/SS: -0.009062 ns, u_channel2/ca[10] to ch2_ca[10] [open: tool: ...]
   SIGNOFF FAIL dte (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The partition is signed off at the release bars. The block is not signed off: its run fails only on the items that ``signoff/pending`` lists, which the release bars do not allow. Every other check of the top passed, the shift mode included (output hold in the shift mode was -258.8 ps in run 12).

The project's own measurements (``make signoff-timing``, ``signoff-physical``, ``gatesim``, each with its failure case):

.. code-block:: text

   dte (flat)  mode   corner  setup WNS  hold WNS
               func   SS      5.7        26.9
               func   FF      32.4       16.0
               shift  SS      197.0      -55.9     2603 failing
               shift  FF      309.4      -36.1     2617 failing
   dte_channel func and shift, SS and FF: met (setup +15.8 ps, hold +2.6 ps at worst)
   write lanes flat: -23.1 to +9.3 ps at SS, -14.7 to +2.6 ps at FF, all 16 met; strobe spread 2.2 ps at worst
   Gray pointers: 86.1 ps skew, 165.4 ps delay at SS
   core_clk tree: partition pin to flops 245.3 ps, latest sink 490.0 ps; spread with the clock gates
     133.8 ps (partition) and 368.8 ps (block, the flat count reaching the strobe and ring registers): FAIL
   SLVT 2.7% partition, 7.7% top, 3.9% over the die; IR summed 0.36% VDD, 0.33% VSS: PASS
   gate-level random runs of both levels in the simulator: PASS, and the damaged netlist fails

The flat functional setup misses of run 13 (-186.1 ps) are gone. Shift-mode hold flat still misses on about 2,600 endpoints, the worst (-55.9 ps) at the write lanes' outputs: the lane trunk of run 18 clocks their launch flops ahead of the mean scan clock arrival from which the outputs' hold counts in the shift mode, and the top's sign-off does not see it, since it times the shift mode on the partitions' functional views. The flat tree count takes in the partitions' strobe and ring registers, which was not diagnosed. ``make handoff`` built and read back all hand-off files and wrote the manifest; the block's Liberty read +1.9 ps and +4.3 ps at TT and +7.7 and +10.5 ps at FF for the write lanes, -10.9 and -9.8 ps at SS. ``make check-views-dte`` failed at SS, TT and FF on 16 of the block's pins each, by up to 9.6 ps at SS (``scan_out[4]``, view 817.2 ps against 826.8 ps flat); the block's views were not corrected in this release. ``make check-handoff-fails`` passed. Every hand-off file is stamped with the commit and ``-dirty``, because ``make signoff`` had rewritten the lane table in ``doc/`` of the checkout with the release's figures before ``make handoff`` stamped the views. Not run: ``signoff run --release`` as a separate command after ``make signoff``, since ``make signoff`` ran both levels' sign-off at the release bars; CI, which the landing runs.
