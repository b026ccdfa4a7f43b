Run 27: release 1.3 confirmed on the recorded figures
=====================================================

A clean clone of commit da3bff6, which records release 1.3's figures of the block, with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, 3,270 s, sign-off 1.6d. It rebuilt both levels to GDS, ran the whole sign-off of each at the release bars, the project's own measurements and checks with their failure cases, both levels' view checks and the hand-off. The checkout stayed clean. The final DEF of each level is byte for byte that of run 26.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   FAIL  slack        44 of 48 items passed, 409 s
           fail output_setup/func/SS: -0.01549 ns (at least 0), u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/SS: -0.024905 ns (at least 0), u_channel0/ca[6] to ch0_ca[6] [open: tool: ...]
           fail output_setup/func/TT: -0.001954 ns (at least 0), u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/TT: -0.00502 ns (at least 0), u_channel1/ca[6] to ch1_ca[6] [open: tool: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL dte (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
   make signoff: failed: signoff-dte

The partition is signed off at the release bars. The block is not: its only failing check is slack, and in it only the four items of the write lanes through the partitions' views, at SS and TT, each carrying its 'tool:' row of ``signoff/pending``, which the release bars do not allow. ``record`` now passes against the figures recorded from run 26. The 'tool:' rows were tried again with sign-off 1.6d, with the same figures as in run 26: -15.5 ps of setup and -24.9 ps of hold at SS.

The project's own measurements gave run 26's figures to the tenth of a picosecond: flat functional setup +4.0 ps and hold +10.0 ps, flat shift hold +35.7 ps at SS and +3.6 ps at FF, ``core_clk`` spread 77.5 ps, ``scan_clk`` spread 95.7 ps; every failure case passed, the view checks of both levels passed at SS, TT and FF, and the hand-off read back.
