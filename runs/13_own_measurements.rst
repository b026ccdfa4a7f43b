Run 13: the project's own measurements on the signed-off layouts
================================================================

``make signoff-timing`` and ``make signoff-physical`` on the netlists, parasitics and layouts of runs 11 and 12 (``build/signoff/<level>``), the top's being those of run 12's final run. ``make signoff`` from a fresh build folder gave the same figures (run 14). ``make check-signoff-timing-fails`` and ``make check-signoff-physical-fails`` were run as well and pass: each script fails on its bad input.

Flat timing across the levels
-----------------------------

.. code-block:: text

   dte (flat)  mode   corner  setup WNS  TNS       failing  hold WNS  TNS       failing
               func   SS      -186.1     -23138.2  507      12.4      0.0       0
               func   FF      27.6       0.0       0        13.2      0.0       0
               shift  SS      74.3       0.0       0        -174.7    -79905.9  1195
               shift  FF      228.1      0.0       0        -100.7    -71835.8  1881

   dte_channel func   SS      1.1        0.0       0        2.5       0.0       0
               func   FF      17.6       0.0       0        16.3      0.0       0
               shift  SS      1670.6     0.0       0        39.4      0.0       0
               shift  FF      2045.1     0.0       0        3.3       0.0       0

The partition alone meets every bar. Flat, the block misses setup at SS by up to 186.1 ps on the trim codes ``ch<c>_rd_trim`` and by up to 161.7 ps from each partition's ``u_sequencer.walker_write_valid`` into the walker. The trim codes leave the partition with its output budget of 380 ps and reach the block's ports against the block's 355 ps, both counted from nearly the same core clock arrival, so the top's wiring has about 25 ps; the trim nets carry the top's hold buffers. The top's own sign-off, which times these paths on the partitions' views, saw neither miss: the views' clock-to-output arcs of these pins read up to about 170 ps shorter than the flat paths. The cause was not found in this run, and both misses are listed open. In the shift mode, hold misses at the block outputs that a partition drives (up to 174.7 ps), as the top's sign-off also found, and by up to 5.7 ps at the top's power-on reset synchronizers.

Clock tree, lanes and pointers
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured, SS
     - bar
   * - latest ``core_clk`` sink through the hierarchy
     - 418.4 ps (an SRAM ``rclk``)
     - 595 ps
   * - spread over all 46,720 sinks
     - 51.5 ps
     - 100 ps
   * - block pin to each partition's ``core_clk`` pin
     - 147.4 to 150.5 ps
     - 280 ps
   * - partition pin to its flops, worst copy
     - 245.5 ps (243.7 ps alone)
     - 250 ps
   * - strobe spread at the capture flops, worst of 16 lanes
     - 2.1 ps (2.2 ps at FF)
     - 25 ps
   * - write data minus forwarded clock at the block pins, worst lanes
     - -37.6 to +24.0 ps (-19.3 to +7.4 ps at FF)
     - ±60 ps
   * - Gray pointer skew and delay, worst lane
     - 86.6 ps and 166.8 ps (40.2 ps and 78.1 ps at FF)
     - 400 ps, one strobe period
   * - clock-path slew, highest
     - 141.9 ps (shift mode)
     - the SDC sets none; Liberty's 320 ps

Physical figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bar
   * - partition starting utilization
     - 62.4%
     - 62% ±2
   * - channels between partitions
     - 8.802 um, all three
     - 10 um
   * - SLVT share of standard cells
     - 2.3% partition, 6.3% top, 3.3% over the die
     - 28%
   * - static IR drop summed over the levels, worst partition copy
     - 0.32% VDD, 0.33% VSS
     - 3% per rail
   * - static IR drop at the top's own cells and SRAMs
     - 0.45% and 0.48% on VDD, 0.50% and 0.47% on VSS
     - 3% per rail
   * - control outputs unknown after reset (four-state run)
     - none in 200 cycles
     - none

The IR drop takes the power of the sign-off runs' workloads (5.53 mW a partition, 14.5 mW of the top's cells), 3 mW for each SRAM, 0.63 V, and supplies fed over the levels' supply pins, since the specification gives no bumps.
