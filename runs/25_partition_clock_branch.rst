Run 25: the partitions' core clock branch
=========================================

The second attempt at ``shift_core_clk_toggle``. In the shift mode each partition's ``core_clk`` pin carried ``scan_clk`` from the top's core clock mux, so the partition's own core clock mux saw its unselected input toggle (review finding SC6). The partitions' ``core_clk`` pins now take the ``core_clk`` port, which the shift mode holds low, on a branch of the port's tree that leaves it beside the mux, with the delay that places the partitions in the shift mode shared ahead of the branch's root. The proposal was reviewed first (Design review chapter, section Review of the partitions' core clock branch, findings ST1 to ST12). The partition was not changed. Each top layout was judged by partial sign-offs of the top and by ``make signoff-timing`` on that layout's netlist and parasitics, with the partition's files of run 24. The release run 26 then rebuilt everything from a fresh build folder.

The change
----------

- RTL of the top: the four partitions' ``core_clk`` pins on the ``core_clk`` port, as in the first attempt (run 23).
- Floorplan and clock tree: a ``BUFx24`` root in front of the partitions' pins, on the port's net beside the mux, and ``BUFx4f`` stages ahead of it, shared by the four pins, until the partitions lag the top's registers by about 55 ps in the shift mode (three stages). The four scan gates became ``ICGx3`` SLVT on the mux's first tree level, and ``scan_clk``'s net to the mux is cut by three buffers. A first build aimed at a lag of 25 ps, which centres the two levels' spreads, and was dropped before routing on finding ST3, since it moves the mean arrival that the ports count from.
- Shift constraints: ``core_clk`` held at the mux's inputs, found through its buffers, and the ``core_clk`` port a further source of ``scan_clk``, which reaches the partitions' ``core_clk`` pins along their branch.
- ECO stage: the tile handshake's nets kept out of the wire length limit of its slew repair.

The stand-in at the partitions' pins
------------------------------------

The top is timed on the partitions' functional views, whose registers take their clock at the ``core_clk`` pin, so with the pin quiet in the shift mode the top's constraints must start a clock there that stands for the partition's scan clock. The sign-off refused each form that carries the real arrival at the partitions' ``scan_clk`` pins:

.. code-block:: text

   source latency on each pin:    fail read/shift: u_channel0/core_clk, ... : set a source latency on the clock, not on a pin or port
   a clock of its own a pin:      fail period/shift: scan_clk_u_channel0, ... : 5 ns (at most 0.8889, [[timing.clock]] period_ns)
   generated from scan_clk:       fail no_help/shift: scan_clk_u_channel0, ... : a source latency on a generated clock replaces the measured one
                                  fail period/shift: ... a divided clock takes an entry of its own

The constraints therefore make the ``core_clk`` port a source of ``scan_clk``, which reaches the pins along the partitions' real branch. On a layout without buffers on ``scan_clk``'s way to the mux, that copy came some 110 to 130 ps ahead of the real arrival at the scan pins, and the router's timer read shift-mode hold at the ports that the partitions drive 50.8 ps short (``ch2_rd_trim[3]`` and the write lanes' data). With the buffers, sign-off reads +45.9 ps there at SS and +20.9 ps at FF. Flat across the levels the real paths meet.

Layouts
-------

The first layout read -5.2 ps of functional setup at SS in sign-off, from ``u_channel0/tile_out_valid`` back into ``u_channel0/tile_out_ready``. That path shares its whole clock path, so the clock change does not enter it. Its top leg took 199.5 ps against 178.8 ps in run 24: in the ECO stage's slew repair the wire length limit of 80 um, which is there for the scan ports' nets, had cut the leg from ``u_channel0`` to the walker's join (83 um) with a ``BUFx12f``, on a net that setup repair had just rebuffered and left unrouted. The flow read the same layout at +4.2 ps. Extracted by the router from its database or from its DEF, the path reads +4.2 ps, and extracted by the sign-off command it reads -5.3 ps in the same timer, because the sign-off's extractor gives the handshake's long wires 10 to 17% more capacitance. A wide routing rule for the 21 handshake nets (twice the width and spacing on M4 to M7) was tried next, and dropped at global routing, where it left -114.6 ps against -21.6 ps on a host port's path through the crowded rows under the partitions. Without any wire length limit in the ECO stage the handshake read +5.8 ps, but the scan inputs lost repeaters and flat shift hold at FF missed by 5.2 ps (``scan_in[32]`` to ``u_top_ring.holding[36]/SI``). The stage now keeps the limit and leaves out only the handshake's nets.

The buffers on ``scan_clk`` took two more layouts. Named like their nets, they left the sign-off's parasitics without three nets ("no or partial parasitics"), and held fixed against repair they gave a layout with a slew miss and -4.7 ps on the handshake. The layout taken names them apart and lets repair size them.

Sign-off of the top on the layout taken:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 290 s
   OPEN  slack        44 of 48 items passed, 290 s

.. list-table::
   :header-rows: 1

   * - figure, at SS unless named
     - run 24 (release 1.2)
     - run 25
   * - sign-off functional setup, worst (tile handshake)
     - +0.5 ps
     - +3.8 ps
   * - sign-off partition to top, top to partition setup
     - +25.2 ps, +87.1 ps
     - +13.4 ps, +24.8 ps
   * - sign-off functional hold at FF
     - +13.3 ps
     - +17.0 ps
   * - sign-off shift-mode hold, SS and FF
     - +20.3 ps, +1.8 ps
     - +39.9 ps, +12.9 ps
   * - flat functional setup, hold at FF
     - +0.6 ps, +13.3 ps
     - +4.0 ps, +17.0 ps
   * - flat shift-mode hold at SS, FF
     - +20.3 ps, +1.8 ps
     - +35.7 ps, +3.6 ps
   * - partitions' ``core_clk`` pins, flat
     - 238.6 to 240.7 ps
     - 215.9 to 217.9 ps
   * - ``core_clk`` spread, latest sink
     - 68.5 ps, 481.9 ps
     - 77.5 ps, 467.9 ps
   * - ``scan_clk`` spread over both levels
     - 98.0 ps
     - 95.7 ps
   * - partitions' ``core_clk`` pins in the shift mode
     - carry ``scan_clk``
     - low

Every figure of ``make signoff-timing`` was within its bar, and every bad input of ``make check-signoff-timing-fails`` failed as it must. ``top_tree_held`` now opens the scan gates by their test enables, since freeing ``scan_mode`` sends its input delay through the core clock mux ahead of the top's registers only, which left the partitions' clock gates as the earliest sinks. The bench, equivalence, the scan shift simulation and the four-state check passed on the changed RTL, and ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` in a partial sign-off of the layout taken.

Not measured: a ``scan_clk`` spread at FF (finding ST7), and a gate-level run across a change of ``scan_mode`` (finding ST9).
