Run 16: the partition's views against flat timing
==================================================

The top's sign-off rests on the partition's Liberty views, and the sign-off command does not judge a block's Liberty against its layout, so the project's own check does (``make check-views-dte_channel``, Flat timing chapter). For every pin with an arc in a view, it reads the view's table at the slew and load of a flat timing session of the same routed netlist on the sign-off's parasitics, and compares the arc with the flat path through the pin, at SS, TT and FF, failing beyond 2% or 5 ps, whichever is larger. ``make check-views-fails`` damages one clock-to-output arc by 30 ps, drops one arc, moves one to another clock and adds an unknown Liberty group; each fails.

Three sets of views were checked on the same partition layout (runs 11 and 15), and a fourth on the partition of run 18.

.. code-block:: text

   views                                         SS              TT              FF
   run 12, no wires in the view session          535 pins fail   511 pins fail   513 pins fail
                                                 -245.5 ps       -165.6 ps       -133.0 ps
   run 15, the router's own extraction           75 pins fail    27 pins fail    11 pins fail
   run 15, resets compared as a Liberty can      up to +7.3 ps (rsp_data[38], FF)
   run 18, extracted as the sign-off extracts    PASS, 0 of 540  PASS, 0 of 540  PASS, 0 of 540
                                                 worst -0.6 ps   worst -0.6 ps   worst -0.5 ps

Two causes were found after the first. The partition's reset pins are bounded by a maximum delay that leaves the clock latency out, which a Liberty check cannot express, since it counts from the clock at the pin; the check compares them with that latency taken back, and the bound itself is held by the flat timing across the levels. The router's extraction gave the partition 11% more wire capacitance than the open timer's, from which the sign-off's parasitics come (38.70 against 34.73 pF in all), and views up to 7 ps slow. The views are now timed on a SPEF that OpenROAD extracts from the routed DEF with the same rules and via resistances, which is byte for byte the sign-off's own apart from its date. The flow keeps the router's extraction for its own repairs.

Not run here: the block's own views, which ``make handoff`` writes, against flat timing of the block (``make check-views-dte``); it runs in the release run.
