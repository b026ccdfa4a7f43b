Run 04: placement of both levels
================================

``make place-dte_channel views-dte_channel place-dte`` with scan flops swapped in, chains stitched by location and lockup latches placed. Timing is at SS with 5% derates, 25 ps uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - flow
     - partition, other paths
     - top, other paths
     - write lanes (partition, top)
   * - design repair only
     - -24.9 ps
     - -180.6 ps
     - -183.7 ps, -180.6 ps
   * - setup repair after placement
     - +83.3 ps
     - -66.5 ps
     - -100.4 ps, -91.1 ps
   * - setup repair, write lanes left out of it
     - +66.7 ps
     - +48.2 ps
     - -182.4 ps, -173.4 ps

.. code-block:: text

   before: u_host_port3.s1_low[2] -> u_host_port3.s2_match[13]   slack -180.6
           logic 618 ps (16 gates), buffers 244 ps, wire 81 ps, 174 um of path
   after:  u_host_port0.s1_low -> s2_match                        slack +48.2

The first flow ran no setup repair. With it, the repair spent its passes on the write lanes, which are timed against forwarded clocks that have no tree before clock tree synthesis and cannot be met here. Leaving them out of the repair let it meet the stage-1 range compare by sizing, threshold voltage and buffering. Two RTL changes that were tried on the compare (a balanced comparator tree, +2,830 cells) proved unnecessary and were dropped. The write lanes stay open until the clock tree is built. Hold was not judged at placement.

The sizes and figures of the layout at the landing commit are in run 08.
