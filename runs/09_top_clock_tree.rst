Run 09: top clock tree and global routing
=========================================

``make cts-dte route-dte`` on the placed top, with the partitions as their placed SS, TT and FF views. Late arrivals from the ``core_clk`` pin, the port's driving cell included, one corner a session. The partitions' flops are their pin arrival plus the routed partition's insertion of run 07.

.. list-table::
   :header-rows: 1

   * - at the end of ``4_cts``
     - SS, min to max (mean)
     - FF, min to max (mean)
     - target
   * - partition ``core_clk`` pins
     - 123.6 to 126.1 ps (125.1)
     - 80.9 to 84.6 ps (83.2)
     - 280 ps at SS
   * - top flops (6,264)
     - 351.9 to 369.1 ps (357.3)
     - 230.7 to 247.2 ps (236.3)
     - at the partitions' flops
   * - SRAM clock pins (16)
     - 362.7 to 371.6 ps (366.5)
     - 235.5 to 247.6 ps (240.9)
     - at the partitions' flops
   * - partitions' flops
     - 359.9 to 392.1 ps (378.0)
     - 236.1 to 263.1 ps (249.5)
     -
   * - spread over all of these
     - 40.2 ps
     - 32.4 ps
     - 100 ps

The SRAM clock pins were taken off the tree before it was built and hung on it afterwards, each through its own buffer fed from the parent of its nearest leaf, so the macros and the partitions do not share a macro tree. Global routing had no overflow. After its hold repair, setup read -116.9 ps and hold -40.0 ps (at ``ch3_rd_trim[16]``, which the repair could not fix), with the write lanes left out.

Detailed routing failed with 2,853 violations, 2,418 of them over the SRAM stack on M4 and M6, where global routing had warned of demand up to 140% of the tracks. Extra router passes made no progress, and derating layer capacity moved the overflow into global routing. The stage stops with an error after saving ``5_1_global_route``. The cause lies in the floorplan of the SRAM stack, and the next run needs wider channels between the SRAM pairs or a lower placement density around them.

Two weaknesses of this run: the partition views come from the placed partition without its clock tree, so each partition clock pin is timed as an ideal clock at its arrival plus the routed insertion, which the timer warns may read optimistic; and the ``rd_trim`` budgets of the two levels (380 ps inside the partition, 355 ps at the top) leave the top about 25 ps, which the 20 ps by which the top's flops lead the partitions' flops nearly uses up. Both are listed in ``signoff/pending``.
