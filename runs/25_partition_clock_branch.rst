Run 25: the partitions' core clock branch (not taken)
=====================================================

The second attempt at ``shift_core_clk_toggle``. In the shift mode each partition's ``core_clk`` pin carries ``scan_clk`` from the top's core clock mux, so the partition's own core clock mux sees its unselected input toggle (review finding SC6). The change was built in a branch on commit 8d7656e and not taken. The proposal was reviewed first (Design review chapter, section Review of the partitions' core clock branch, findings ST1 to ST12). The partition was not changed. Each top layout was judged by partial sign-offs of the top and by ``make signoff-timing`` on that layout's netlist and parasitics, with the partition's files of run 24.

The change
----------

- RTL of the top: the four partitions' ``core_clk`` pins on the ``core_clk`` port, which the shift mode holds low, as in the first attempt (run 23).
- Floorplan and clock tree: a ``BUFx24`` root in front of the partitions' pins, on the port's net beside the mux, and ``BUFx4f`` stages ahead of it, shared by the four pins, until the partitions lag the top's registers by about 55 ps in the shift mode (three stages). The four scan gates became ``ICGx3`` SLVT on the mux's first tree level. A first build aimed at 25 ps, which centres the two levels' spreads, and was dropped before routing on finding ST3, since it moves the mean arrival that the ports count from.
- Shift constraints: ``core_clk`` held at the mux's inputs, found through its buffers, and a stand-in clock at each partition's ``core_clk`` pin, which no longer carries ``scan_clk``.
- ECO stage: the tile handshake's nets kept out of the wire length limit of its slew repair.

Layouts
-------

The first layout read -5.2 ps of functional setup at SS in sign-off, from ``u_channel0/tile_out_valid`` back into ``u_channel0/tile_out_ready``. That path shares its whole clock path, so the clock change does not enter it. Its top leg took 199.5 ps against 178.8 ps in run 24: in the ECO stage's slew repair the wire length limit of 80 um, which is there for the scan ports' nets, had cut the leg from ``u_channel0`` to the walker's join (83 um) with a ``BUFx12f``, on a net that setup repair had just rebuffered and left unrouted. The flow read the same layout at +4.2 ps. Extracted by the flow's router from its database or from its DEF, the path reads +4.2 ps, and extracted by the sign-off command it reads -5.3 ps in the same timer, because the sign-off's extractor gives the handshake's long wires 10 to 17% more capacitance. A wide routing rule for the 21 handshake nets (twice the width and spacing on M4 to M7) was tried next, and dropped at global routing, where it left -114.6 ps against -21.6 ps on a host port's path through the crowded rows under the partitions. Without any wire length limit in the ECO stage the handshake read +5.8 ps, but the scan inputs lost repeaters and flat shift hold at FF missed by 5.2 ps (``scan_in[32]`` to ``u_top_ring.holding[36]/SI``). The last layout keeps the limit and leaves out only the handshake's nets.

.. list-table::
   :header-rows: 1

   * - figure, at SS unless named
     - run 24 (release 1.2)
     - run 25, last layout
   * - sign-off functional setup, worst (tile handshake)
     - +0.5 ps
     - +4.9 ps
   * - sign-off partition to top, top to partition setup
     - +25.2 ps, +87.1 ps
     - +18.6 ps, +33.6 ps
   * - sign-off functional hold at FF
     - +13.3 ps
     - +2.9 ps (an SRAM read address)
   * - flat functional setup, hold at FF
     - +0.6 ps, +13.3 ps
     - +5.1 ps, +3.0 ps
   * - flat shift-mode hold at SS, FF
     - +20.3 ps, +1.8 ps
     - +31.9 ps, +3.0 ps
   * - partitions' ``core_clk`` pins, flat
     - 238.6 to 240.7 ps
     - 211.9 to 217.9 ps
   * - ``core_clk`` spread, latest sink
     - 68.5 ps, 481.9 ps
     - 83.3 ps, 468.0 ps
   * - ``scan_clk`` spread over both levels
     - 98.0 ps
     - 94.4 ps
   * - partitions' ``core_clk`` pins in the shift mode
     - carry ``scan_clk``
     - low

Flat across the levels every figure of ``make signoff-timing`` was within its bar on the last layout, and every bad input of ``make check-signoff-timing-fails`` failed as it must, ``top_tree_held`` with its scan gates opened by their test enables. The bench, the equivalence checks and the scan shift simulation passed on the changed RTL.

Why it was not taken
--------------------

The top is timed on the partitions' functional views, whose registers take their clock at the ``core_clk`` pin. With the pin quiet in the shift mode, the top's shift constraints must start a clock there that stands for the partition's real scan clock, which reaches its ``scan_clk`` pin 322.6 to 342.4 ps after the port at SS. The sign-off refused each form that carries that arrival:

.. code-block:: text

   source latency on each pin:    fail read/shift: u_channel0/core_clk, ... : set a source latency on the clock, not on a pin or port
   a clock of its own a pin:      fail period/shift: scan_clk_u_channel0, ... : 5 ns (at most 0.8889, [[timing.clock]] period_ns)
   generated from scan_clk:       fail no_help/shift: scan_clk_u_channel0, ... : a source latency on a generated clock replaces the measured one
                                  fail period/shift: ... a divided clock takes an entry of its own

Only ``scan_clk`` and ``ring_clk`` may run slower than the core clock by the specification's limits, and one clock carries one source latency. A copy of ``scan_clk`` started at the ``core_clk`` port instead reaches the pins along the port's tree at 211 to 217 ps, some 110 to 130 ps ahead of the real arrival, and the top's shift-mode hold then fails at the ports that the partitions drive by up to 50.8 ps at SS (``ch2_rd_trim[3]``, and the write lanes' data), in a session of the router's timer on the last layout. Weakening the design or the shift constraints for a stand-in is no fix. The partitions' views would have to carry their shift-mode arcs as well, as the first attempt's joined views did (run 23), and with them this branch's tree would answer that attempt's findings PC1, PC2 and PC5. That is the third attempt. ``shift_core_clk_toggle`` stays open with two attempts.

The flow's findings of this run stand apart from the change and are listed among the weaknesses: the ECO stage's wire length limit can cut a long wire that setup repair has just buffered, and the flow's extraction reads long wires lighter than the sign-off's.
