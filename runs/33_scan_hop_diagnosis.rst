Run 33: hold cells on the scan hops of release 1.4
==================================================

Release 1.4 (run 32) placed 192,467 standard cells, and 43,712 of them were ``HB`` hold cells. ``make count-cells`` follows every hold cell through further hold cells to the pins that it finally drives. In the release's final netlists 7,189 hold cells of each partition and 7,618 of the top drive only scan inputs, 36,374 over the block. The rest sit on functional paths. A hold cell stood ahead of 6,797 of a partition's 10,794 scan inputs and 6,040 of the top's 6,775. The table of every class is in the Floorplan chapter (section Cells), generated into ``doc/cell_classes.rst``.

This run reads those layouts only. It is a copy of run 32's build folder, in which the clock tree stage of both levels was run again with the stage split in two (``4_1_cts`` before the shift-mode repair, ``4_cts`` after it). The partition's stages from the clock tree on gave the same figures as run 32 in every log line. At the top only the clock tree stage was run again, and 90 of the 8,374 hold cells of its ``4_cts`` carry other names than those of run 32's routed layout, so the top's figures against ``4_cts`` below are close to, but not exactly, the ancestors of its final layout.

Where the cells came from
-------------------------

``make count-cells`` credits each hold cell of the final netlist to the first stage netlist that holds an instance of its name:

.. list-table::
   :header-rows: 1

   * - stage
     - partition, scan / functional
     - top, scan / functional
   * - ``3_place``
     - 0 / 350
     - 0 / 428
   * - clock tree stage, functional and shift-mode repair together
     - 6,026 / 260
     - 6,396 / 1,268
   * - ``5_1_global_route``
     - 522 / 118
     - 114 / 2,093
   * - ``5_2_route``
     - 641 / 5
     - 187 / 259
   * - ``5_3_eco``
     -
     - 921 / 310

The logs split the clock tree stage. In the partition the functional repair inserted 481 hold cells and the shift-mode repair 5,790. At the top they inserted 1,919 and 5,994. The routing stages add more on scan hops, since their functional repair checked the scan inputs too.

The hops
--------

``make scan-hops`` times every hop at one corner in the shift mode and classes it by the clock that it crosses (Floorplan chapter, section Shift-mode hold). At FF:

.. code-block:: text

   dte_channel, 4_1_cts, placement estimate (functional hold cells in, before the shift-mode repair)
   class    hops    min     p1     p5    p50  <0  <5  <10   <15   <20   <25   <30
   cluster  1507   18.4   19.3   19.8   22.4   0   0    0     0   113  1416  1484
   leaf     5311    7.4   13.5   15.3   20.5   0   0    4   220  2425  4176  5067
   across   3963    5.1    6.4    8.2   16.0   0   0  428  1674  2987  3586  3818

   dte, 4_1_cts, placement estimate
   class   hops    min     p1     p5   p50  <0  <5  <10  <15  <20   <25   <30
   leaf    5716   16.0   19.5   20.3  24.7   0   0    0    0  153  2977  4753
   across  1054   12.6   15.9   17.1  22.8   0   0    0    3  255   678   919

   final layout, sign-off's extraction less the placement estimate of the same layout, hop by hop (ps)
   level        class    hops    min   p0.1     p1     p5    p50   max
   dte_channel  cluster  1507   -4.8   -2.9   -1.2   -0.9   -0.3   1.5
   dte_channel  leaf     5311   -5.8   -3.8   -2.7   -1.5   -0.2   4.4
   dte_channel  across   3963   -6.3   -6.1   -4.3   -2.8    0.1   8.7
   dte          leaf     5716   -4.6   -3.4   -2.4   -1.7   -0.5  32.3
   dte          across   1054  -26.0  -24.0  -18.8   -5.0   -0.3  27.1

Before the shift-mode repair no hop of either level misses hold at FF, and the hops under one gate copy keep at least 18.4 ps. The margins of 25 ps in the partition and 30 ps at the top were set for the scan inputs from the ports (run 20 and run 30), but applied to every hop, so they put a hold cell on 9,178 of the partition's 10,781 hops and 5,672 of the top's 6,770 for the margin alone. Only 1,507 of the partition's hops ran under one gate copy, and 3,963 crossed leaves, because the chains were stitched before the gate copies and the tree. The sign-off's extraction reads the partition's hops at most 6.3 ps below the estimate of the same placement, and the top's 4.6 ps within a leaf. The top's hops across leaves differ by up to 26 ps, on long wires between leaves. At the end of the flow every flip-flop hop keeps at least 19.9 ps in the partition and 27.4 ps at the top, so the routing stages' own cells are padding too.

At SS, the smallest hop slack of the final layouts is 52.8 ps in the partition and 73.9 ps at the top.

What was not measured
---------------------

The slack without its hold cells was estimated for the final layouts as the slack less the delay from the first hold cell's input to the capture pin. That takes the wire behind the hold cells away with them and keeps the launching pin's load as the cells set it, so it reads low by that wire's delay, and far too low where buffers follow the hold cells. It was not used for any setting. The top's 32 hops into the partitions' scan inputs have no hold check at the top, whose views carry none there, and the flat timing across the levels times them.
