Run 02: partition retiming and write FIFO depth
===============================================

The partition's south inputs and ``tile_exit`` were registered, ``rsp`` and ``tile_out`` got skid registers, queue heads and flags moved into registers and the FIFO word select became one-hot. No stage was added on the read latency path. Synthesis then aimed at 90% of the period.

.. list-table::
   :header-rows: 1

   * - ``WRITE_FIFO_DEPTH``
     - cells
     - registers
     - area (um2)
     - worst slack
   * - 16
     - 31,265
     - 15,202
     - 6,282
     - +76.3 ps
   * - 12
     - 27,479
     - 13,014
     - 5,452
     - +80.3 ps
   * - 8
     - 24,135
     - 10,824
     - 4,644
     - +66.3 ps

Depth 8 gives the count nearest the estimate of 22,000 cells, and is the depth chosen (accepted range 8 to 24). Below 12 entries, host write bursts in normal operation stall, which the requirements accept, since the tile rate holds. The SLVT share is 2.2%. The remaining worst path (+66.3 ps) runs from the power-on reset synchronizer to the core copy of ``trl``.
