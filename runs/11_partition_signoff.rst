Run 11: whole sign-off of the partition
=======================================

``signoff run signoff/dte_channel.toml --out build/signoff/dte_channel --record -j 8`` on the routed partition of ``make final-dte_channel``, built from a clean synthesis of the RTL of this release. It ended in SIGNOFF PASS: 26 checks passed, and the figures were written to ``runs/signoff.csv``.

.. code-block:: text

   PASS   placement    4 of 4          PASS   exceptions   3 of 3
   PASS   size         2 of 2          PASS   constrained  19 of 19
   PASS   structure    7 of 7          PASS   clocks       25 of 25
   PASS   design       14 of 14        PASS   sdc          28 of 28
   PASS   lvs          7 of 7          PASS   routing      5 of 5
   PASS   crossings    12 of 12        PASS   coverage     3 of 3
   PASS   parasitics   3 of 3          PASS   rtl          6 of 6
   PASS   electrical   13 of 13        PASS   drc          3 of 3
   PASS   corners      11 of 11        PASS   power        9 of 9
   PASS   slack        42 of 42        PASS   ir           2 of 2
   PASS   equiv        5 of 5          PASS   gatesim      24 of 24
   PASS   grid         7 of 7          PASS   mutants      2 of 2
   PASS   bench        21 of 21        PASS   lock         2 of 2
   SIGNOFF PASS dte_channel: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - +1.0 / +12.2 / +17.6 ps
   * - hold slack, functional mode, SS / TT / FF
     - +2.5 / +14.2 / +16.3 ps
   * - setup and hold slack, shift mode, worst corner
     - +1686 ps, +8.1 ps
   * - mean arrival of ``core_clk`` at its registers, SS
     - 209.5 ps
   * - sign-off's clock latency (latest mean arrival of any clock, ``scan_clk`` at SS) and skew
     - 238.0 ps, 94.9 ps
   * - clock slew at the flops
     - 29.4 ps
   * - static IR drop
     - 0.22% (1.53 mV), limit 1%
   * - power on the workload, TT
     - 5.53 mW
   * - cells, synthesis / placed with fill and taps
     - 24,157 / 34,603
   * - utilization
     - 72.0%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control logic
     - 28 of 30, 18 of 20

The first whole run of the session failed in eight checks, each mended in the flow or the constraints before this one: a netlist that the checker could not read (an instance and a net of the same name), 450 supply pins of cells added after the grid, 94 ports without a buffer, the functional mode timing ``scan_in`` against ``scan_clk`` over a 5 ns budget, the shift mode passing ``core_clk`` to the forwarded clocks through the clock muxes' consensus term, shift-mode hold on the chains, five exceptions without their own reason, and a stale name in a crossing entry. A second run found the scan enable tree 4 ps over its 320 ps slew limit and 2 to 3 ps of shift-mode hold at the resets.

What the run leaves out, from its notes: the DRC deck ran on 36 of the die's 99 windows; ASAP7 has no LVS deck, so the GDS was traced to the cells' pins without device extraction; the kit has no antenna rules; 72 of 32,735 compare points of the RTL check rest on 20,000 random cycles rather than a proof; the crossings entries ``other`` are listed with a reason and not verified; the multicycle paths of the write lanes and the shift mode's hold exception at scan flops' data inputs rest on the bench check of the write lanes and ``make check-scan-mux``, which the command does not run.
