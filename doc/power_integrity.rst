Power integrity and physical checks
===================================

The block runs from one supply of 0.63 V at SS. Each level has a grid of its own (Floorplan and power grid, sections Partition and Top, Power grid). The partition's rails and straps end in its M6 supply pins, and the top's M7 straps cross the whole block, join the partitions' M6 pins and carry the block's supply pins. The specification limits the static drop to 3% per rail over the stack of levels, counting 3 mW for each SRAM, and shares it out as 1% in a partition and 2% at the top (Specification, section Power and IR drop).

The sign-off command measures each level on its own. The checks described here stand beside it. They add the drops of the two levels for every partition copy, and they hold the floorplan targets, the mix of threshold voltages and the state after reset on what the whole sign-off runs leave.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - bar
     - report
   * - floorplan targets
     - partition starting utilization, channel between neighbouring partitions
     - 62% in the settings and 60 to 64% of the rows' area after the scan swap, with the final rows unchanged, channels over 0 and at most 10 um
     - ``floorplan.txt``
   * - SLVT share
     - SLVT standard cells over all standard cells, in each level and over the die
     - at most 28%
     - ``slvt.txt``
   * - static IR drop
     - the top's drop to a partition copy's supply pins plus the partition's worst drop at a cell, for each copy and rail
     - at most 3% of 0.63 V (18.9 mV)
     - ``ir/ir.txt``
   * - unknowns after reset
     - control outputs of the block in a four-state run from an unknown start
     - none unknown
     - ``xcheck/xcheck.log``

``make signoff-physical`` runs the four checks and writes the reports under ``build/signoff_physical/``. Every check runs even when one before it fails, and the last line gives the verdict. A missing input fails the check that needs it, and the message names the file.

Inputs
~~~~~~

The checks read what the whole sign-off run of each level writes, and the layouts that the targets were derived from. Each input is a make variable, so a check can be pointed at another layout.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - used by
   * - ``PHYSICAL_CHANNEL_FINAL``, ``PHYSICAL_TOP_FINAL``
     - ``build/signoff/<level>/layout/final`` (``.def`` and ``.v``)
     - all but the reset run
   * - ``PHYSICAL_CHANNEL_REPORT``, ``PHYSICAL_TOP_REPORT``
     - ``build/signoff/<level>/report.json``
     - IR drop (workload power)
   * - ``PHYSICAL_CHANNEL_START``, ``PHYSICAL_TOP_START``
     - ``build/<level>/flow/2_scan.def``
     - floorplan targets
   * - ``PHYSICAL_CHANNEL_LEF``, ``PHYSICAL_CHANNEL_LIB``
     - the partition's abstract and SS view under ``build/dte_channel/views/``
     - the top's layout

The layouts are read as DEF with the kit's LEF, and the netlists as Verilog. The databases are not read. The floorplan, SLVT and IR reports give the SHA-256 of the layouts or netlists that they were made from.

Static IR drop
--------------

Each level is analysed alone by the router's power-grid analysis, at SS with 0.63 V on ``VDD``, on both rails.

The specification gives no bumps, so each level is fed at its own supply pins, on their highest layer. Sources are set every micron along every pin shape. The partition is thus fed along its 19 M6 straps of each rail, and the top along its M7 straps (35 for ``VDD``, 36 for ``VSS``). Since the top's pins are whole straps, the top's drop counts the vias and straps below M7 but no current along M7.

.. list-table::
   :header-rows: 1

   * - load
     - power
   * - the level's standard cells
     - the sign-off workload, or the estimate (below)
   * - each SRAM
     - 3 mW
   * - each partition copy, at the top
     - the partition's own total from its analysis

The analysis ties a macro's current to one terminal, which is joined to every via on the macro's supply pins. The terminal's voltage is taken as the top's drop to that partition copy. The partition's own figure is its worst drop at a cell with its pins held at the supply, and the two are added for each copy and rail. This counts the worst cell as if it sat behind the worst terminal. The top's own cells and the SRAMs are listed as well, with the top's drop alone. The shares of 1% and 2% are reported as notes and not judged, since only the sum is the specification's limit.

Power
~~~~~

A level's cells draw the power of the workload that its whole sign-off run reports (``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``), spread over the cells in proportion to the estimate. Where the report holds no workload power, or no report is given (an empty ``PHYSICAL_CHANNEL_REPORT`` or ``PHYSICAL_TOP_REPORT``), the estimate itself is taken, and ``ir.txt`` says which. A report that is named but absent fails the check.

The estimate is the router's power report at SS, with an activity of 0.1 on every input and the clocks at their periods in the functional constraints (the read strobes run without a break and ``scan_clk`` is held). A routed layout is extracted with the kit's rules and its clocks propagated, and a placed one uses placement estimates and ideal clocks, so it has no clock tree power.

Cells whose supply pins the layout leaves on no net are joined to their rails for the analysis, since their pins lie on the rails, and the report gives their number. M8 and M9 have no resistance in the kit, so a supply shape on them would stop the analysis. The grids end at M7, and no resistance is set for those layers.

Estimated and not measured
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The feed of the logic die (bumps or TSVs) is not given, so the drop along the top's M7 straps to the real feed points is not counted.
* The workload power is taken at the sign-off command's power corner (typical unless its configuration names another) and applied unchanged at 0.63 V.
* Without a workload, an activity of 0.1 on the inputs is carried through the logic. XOR trees keep it high, and the partition's worst drop sits over such a cluster.
* The SRAMs' own grids are not modelled. Their 3 mW enters at their pins.
* Dynamic drop and current density are not judged.

SLVT share
----------

Every leaf instance of a level's netlist is counted by its master. Standard cells are the kit's cells of LEF class ``CORE``. Fill (``CORE SPACER``) and tap cells (``CORE WELLTAP``) are left out, because they hold no transistors in the kit's netlists, so they neither leak nor switch, and the partition's 190,000 fill cells would bring its share down to about 1%. The kit's decap cells share the fill's class but hold transistors, so they are counted (none is placed in this release). The threshold voltage is read from the suffix of the cell name (``_SL``, ``_L``, ``_R``). The die counts the top's own cells and, for each partition instance in the top's netlist, the partition's cells. Macros and partitions are not standard cells. A master that no LEF and no netlist gives, or a statement that cannot be read, fails the check.

Floorplan targets
-----------------

The floorplan checker of ``make check-floorplan`` (Floorplan and power grid, section Checks) holds the final layouts to the same targets. The starting utilization is measured on the partition's layout after the scan swap, because the final layout also holds clock buffers, hold cells and fill. The final layout must have exactly the same rows as that start, so that the figure still describes it. The channels between partitions are measured on the top's final layout. The report also gives the final utilization of the partition without fill.

Unknowns after reset
--------------------

``make xcheck`` runs the block's RTL in the simulator in four states and fails when a control output is unknown after reset. ``make signoff-physical`` runs it unchanged. It is an RTL run, not a run of the final netlists.

Bad inputs
----------

``make check-signoff-physical-fails`` runs each check on a bad input and passes only if the check fails in the way named.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - failure it must show
   * - ``floorplan``
     - ``tests/signoff_bad/physical_floorplan``
     - starting utilization of 75%, a row lost after the start, a channel of 12 um
   * - ``floorplan-missing``, ``slvt-missing``, ``ir-missing``
     - a partition layout that does not exist
     - the missing file, named
   * - ``slvt``
     - ``tests/signoff_bad/physical_slvt``
     - 3 SLVT cells of 10 in the partition (30%), which would pass if its 12 fill cells were counted, while the die at 23% passes
   * - ``ir``
     - ``tests/signoff_bad/physical_ir/report.json``, a partition workload of 150 mW, on the layouts of the check (so the case needs them)
     - every partition copy over 18.9 mV
   * - ``xcheck``
     - ``make check-xcheck-fails``
     - the ring output forced unknown after reset

Figures
-------

The figures are those of run 13, on the layouts and workload power of the whole sign-off runs 11 and 12. Each report names the SHA-256 of its inputs. In the first measurement, on an earlier partition with M5 and M6 straps at 5.4 um and the power estimate of 16.8 mW, the partition's own drop was 1.45% on ``VDD`` and 1.65% on ``VSS``, over its 1% share, at clusters of XOR gates and full adders near the north edge that drew about 11 uA/um2 against the 2 uA/um2 for which the grid had been sized. The straps now stand at 2.7 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - partition starting utilization
     - 62.4%
     - 60 to 64%
   * - partition utilization without fill, final
     - 72.0%
     -
   * - channels between partitions
     - 8.802 um, all three
     - at most 10 um
   * - SLVT share, partition
     - 2.3% (789 of 34,603)
     - 28%
   * - SLVT share, top
     - 6.3% (2,802 of 44,415)
     - 28%
   * - SLVT share, die
     - 3.3% (5,958 of 182,827)
     - 28%
   * - unknown control outputs after reset
     - none in 200 cycles
     - none

.. list-table::
   :header-rows: 1

   * - rail
     - partition, worst cell
     - top, worst partition copy (``u_channel0``)
     - sum
     - top cells, worst
     - SRAMs, worst
   * - ``VDD``
     - 1.91 mV
     - 0.13 mV
     - 2.04 mV (0.32%)
     - 2.84 mV (0.45%)
     - 3.04 mV (0.48%)
   * - ``VSS``
     - 1.95 mV
     - 0.15 mV
     - 2.10 mV (0.33%)
     - 3.13 mV (0.50%)
     - 2.95 mV (0.47%)

The partition's cells draw 5.53 mW and the top's own cells 14.5 mW on the sign-off workloads, at the sign-off command's typical power corner.
