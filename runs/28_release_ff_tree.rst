Run 28: release 1.3's layouts with the clock trees at FF and the resets run at gate level
========================================================================================

A clean clone of commit 31fda89 with an empty build folder, on this machine: ``make signoff SIGNOFF_FLAGS=--release``, 3,562 s, sign-off 1.6d. The commit changes no design file and no flow setting of release 1.3. It adds the clock tree script to the functional and shift sessions at FF, at both levels, and the bench's ``resets`` run (seed 9) to the gate-level runs of both levels' final netlists. The final DEF of each level is byte for byte that of runs 26 and 27, and the checkout stayed clean.

.. code-block:: text

   == signoff-dte_channel
   SIGNOFF PASS dte_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   == signoff-dte
   FAIL  slack        44 of 48 items passed
           fail output_setup/func/SS: -0.01549 ns (at least 0), u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/SS: -0.024905 ns (at least 0), u_channel0/ca[6] to ch0_ca[6] [open: tool: ...]
           fail output_setup/func/TT: -0.001954 ns (at least 0), u_channel2/wr_dq[2] to ch2_wr_dq[2] [open: tool: ...]
           fail output_hold/func/TT: -0.00502 ns (at least 0), u_channel1/ca[6] to ch1_ca[6] [open: tool: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL dte (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

As in run 27, the block's only failing items are the write lanes' 'tool:' rows, with the same figures.

The tree figures at FF, new in this run, within the same bars as at SS:

.. code-block:: text

   dte func FF: core_clk partition pins 138.8 to 142.3 ps, pin to flops 159.3 ps at most,
     latest sink u_crossbar.g_bank[4].u_bank.u_macro/rclk at 311.4 ps, spread 54.4 ps (34.3 ps without the clock gates)
   dte shift FF: scan_clk spread 62.5 ps over 49,711 register and SRAM clock pins; mean arrival top 343.6 ps,
     partitions 350.1 to 368.7 ps (7 to 25 ps behind; at SS 26 to 52 ps)
   dte_channel func FF: spread 40.9 ps; shift FF: spread 43.9 ps

   == gatesim
   pass  18 s  build/gatesim/dte_channel/simulator.test-resets_seed-9.log
   pass  21 s  build/gatesim/dte/simulator.test-resets_seed-9.log

The ``resets`` run changes ``scan_mode`` twice inside a power-on reset, 0.1 ns into a low phase of ``core_clk``, keeps ``core_clk`` running in the shift mode and checks the write clocks after each of its edges, then sends traffic on every channel. The gate-level runs have no delays, so they cannot show a runt at a clock mux. Every other figure of the project's own measurements is that of run 26, every failure case passed, and the view checks of both levels passed at SS, TT and FF.
