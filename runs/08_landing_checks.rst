Run 08: landing checks in a clean clone
=======================================

``bash .ci/run`` in a fresh clone with an empty build folder and an empty ``HOME``, at the commit that the README names. Every level is rebuilt from its RTL. The checks took 18 minutes.

.. code-block:: text

   === lock, design, bench, mutants: dte: pass (446 s)
   === lock, design, bench, mutants: dte_channel: pass (167 s)
   === partition flow through global placement: pass (26 s)
   === equivalence of the placed partition netlist: pass
   === early sign-off: dte_channel: pass (135 s)
   === early sign-off: dte: pass (222 s)
   13 passed, 0 failed

Figures of this build:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dte_channel``
     - ``dte``
   * - cells at synthesis
     - 24,157
     - 30,731 (partitions as black boxes)
   * - worst slack at synthesis
     - +77.6 ps
     - +75.7 ps
   * - core or die
     - core 85.374 x 102.600 um, die 87.534 x 104.760 um
     - die 379.134 x 157.140 um, channels 8.802 um
   * - starting utilization
     - 61.9%
     -
   * - placed setup slack, other paths
     - +58.9 ps
     - +60.8 ps
   * - write lanes with ideal clocks
     - -236.3 ps
     - -227.1 ps
   * - SLVT share of placed cells
     - 1.1%
     - 5.1%

The write lanes are timed against forwarded clocks that have no tree at placement. In the partition's clock tree run (run 07) every lane lies inside its window at SS and FF. Mutants: 27 of 30 and 19 of 20 at the top, 28 of 30 and 18 of 20 in the partition, with the survivors explained in the Verification chapter. The bench and mutants at both levels run the same bench, the partition's through ``dut.u_channel0``.
