Runs
====

Each run that decided something has a record beside this table. Slacks are setup slacks at SS with 5% derates and 25 ps uncertainty. Hold, overflow and DRC are not yet measured, since no layout has reached clock tree synthesis or routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - ``dte_channel``
     - synthesis
     - -137.6
     - -50,680
     - not run
     - not run
     - not run
     - 6,041
   * - 01
     - ``dte``
     - synthesis
     - -53.0
     - -5,544
     - not run
     - not run
     - not run
     - 6,451
   * - 02
     - ``dte_channel``
     - synthesis, depth 8
     - +66.3
     - 0
     - not run
     - not run
     - not run
     - 4,644
   * - 03
     - ``dte``
     - synthesis
     - +75.7
     - 0
     - not run
     - not run
     - not run
     - 6,489
   * - 04
     - ``dte_channel``
     - placement
     - +66.7 (write lanes -182.4)
     - 0 (-14,000 with the write lanes)
     - not run
     - not run
     - not run
     - 5,624
   * - 04
     - ``dte``
     - placement
     - +48.2 (write lanes -173.4)
     - 0 (-52,600 with the write lanes)
     - not run
     - not run
     - not run
     - 44,258 with partitions and SRAMs

.. list-table::
   :header-rows: 1

   * - record
     - subject
   * - ``01_first_synthesis.rst``
     - first synthesis of both levels, the causes of the first misses
   * - ``02_partition_depth.rst``
     - partition retiming and the write FIFO depth
   * - ``03_top_retiming.rst``
     - top retiming
   * - ``04_placement.rst``
     - placement of both levels, the setup repair and the write lanes
   * - ``05_protocol_models.rst``
     - the protocol models and the faults they found
   * - ``06_bench.rst``
     - the testbench on the RTL, its figures and the design faults it found
