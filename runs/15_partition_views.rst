Run 15: the partition's views on extracted wires
=================================================

Run 13 found the partition views' clock-to-output arcs up to about 170 ps shorter than the flat paths through the same pins, and flat setup misses of up to 186.1 ps at SS on the trim codes and the partitions' walker handshake, which the top's sign-off on those views did not see. This run found the cause and timed the top again on corrected views. It was run on the layouts of runs 11 and 12 (partition) and on a top rebuilt from the floorplan on the corrected views, with the top's floorplan and clocking of commit e29f790.

Cause
-----

The view session extracted the routed partition's parasitics and then wrote its timing model, but the timer takes extracted wires only from a parasitics file, and none was written or read. The model was therefore timed on pin loads with almost no wire delay. A session of the partition alone, reading its routed database as the view session did, gave these arrivals at SS for the trim code ``rd_trim[3]``, against the sign-off's parasitics of the same layout:

.. code-block:: text

   wires                                  core_clk to the flop  to the pin rd_trim[3]
   view session, as written for run 12    169.3 ps              311.1 ps
   view session, SPEF written and read    230.2 ps              401.4 ps
   sign-off's SPEF                        229.7 ps              398.5 ps

The partition's clock tree alone lost 61 ps, and the view's minimum arcs were short by about 80 ps as well. The top's hold repair therefore saw hold misses on every path from a partition into the top and padded them: flat, the path from ``u_channel0/u_ring.rd_trim[3]`` to ``ch0_rd_trim[3]`` carried four hold buffers of 290 ps in all, and the path from ``u_channel1/u_sequencer.walker_write_valid`` into the walker five of 360 ps. Those buffers made the flat setup misses.

Fix
---

The view session now defines the extraction corner, writes the SPEF beside the views and reads it back before it writes each model, one corner a session as before. The views' arcs at SS grew by 80 to 110 ps, and the top was rebuilt on them from the floorplan.

Result
------

.. list-table::
   :header-rows: 1

   * - figure, SS
     - before (runs 12 and 13)
     - after (this run)
   * - top flow, setup at placement
     - not recorded
     - -132.3 ps (ideal clocks)
   * - top flow, setup and hold after routing
     - +15.7 ps, +18.2 ps
     - -30.7 ps, +19.5 ps
   * - sign-off, functional setup and hold (``--only slack``)
     - write lanes -17.1 ps, hold -17.0 ps, all else met
     - write lanes -34.7 ps, hold -33.4 ps, all else met
   * - flat across the levels, functional setup
     - -186.1 ps, 507 endpoints
     - -22.4 ps, 8 endpoints (host port compare stages, and one walker path between partitions)
   * - hold buffers on the trim code path ``ch0_rd_trim[3]``
     - 4, 290 ps
     - none

The write lanes read worse through the corrected views, because the uncredited common clock path inside the partition is now as long as it really is. The flat misses left are ordinary paths of the top and were taken on by the layout of run 17. Not run here: the whole sign-off, the shift mode (the top's scan clock was rebuilt in run 17), and flat hold in the shift mode.
