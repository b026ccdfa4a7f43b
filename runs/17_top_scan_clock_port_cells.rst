Run 17: the top's scan clock, port cells and ECO stage
======================================================

The top was rebuilt nine times in this run, each time from the stage that changed, on the partition views of run 15 and then on the partition of run 18. The runs are named A to I below; I, which is F without the port cells and with the trim codes as plain wires, is the layout of this release.

Scan clock across the levels
----------------------------

In the shift mode the top's sign-off had read output hold of -258.8 ps at ports that the partitions drive, and flat -174.7 ps, because the partitions took ``scan_clk`` straight from the port while the top's registers took it through the core clock mux and tree. After the review recorded in the Design review chapter (findings SC1 to SC9), the partitions' ``core_clk`` pins were put on the top's muxed core clock, and their ``scan_clk`` pins, and the ring's clock mux, on the same clock through a ``dte_clock_gate`` that ``scan_mode`` opens (Specification, section Clocks). What each attempt showed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - B
     - partitions on ``core_clock``, their scan pins gated
     - sign-off (``--only slack,electrical,clocks``): shift-mode output hold met, the pending row left with nothing to hold; hold in the shift mode -214.8 ps from ``u_top_ring.acknowledge`` to its synchronizer, whose ring registers took ``scan_clk`` far ahead of the core registers; functional setup -6.9 ps on the tile handshake
   * - C
     - the ring's mux on the core clock through a gate as well
     - scan stitching found the ring's registers clocked from two ports; fixed by not tracing a functional clock through a gate that ``scan_mode`` opens. The timer passed ``core_clk`` through the gate whose enable ``scan_mode`` held low, so the functional constraints now hold the gates' outputs
   * - D, E
     - the tree's mux at the middle of its sinks, the partitions' pins held within 6 ps, tighter repair margins, an ECO stage
     - functional setup -21.2 ps after the ECO, on the tile handshake and on the host ports' range compare
   * - F
     - the handshake's minimum input delay in the partition (run 18), synthesis of the top at 85% of the period, rerouting of nets that further routing calls left with violations
     - no routing violation; flow setup +38.4 ps and hold +19.2 ps with the write lanes left out

The tree of layout F at the end of the clock tree stage (``reports/4_cts_insertion.txt``, late arrivals at SS, early ones at FF, from the ``core_clk`` pin):

.. code-block:: text

   group              pins   SS min   SS max  SS mean   FF min   FF max  FF mean
   partition pins        4    242.3    245.3    243.8    136.7    138.9    137.8
   top flops          6264    469.0    481.3    473.6    273.8    284.8    277.8
   SRAM pins            16    480.7    489.2    484.7    280.6    288.5    284.3

Three delay buffers stand ahead of the top's own root, so that its registers meet the partitions' mean of about 477 ps. The core clock now passes the mux and one partition level before the top's own tree, so the partitions' pins come 96 ps later than in run 12 (147.3 ps), and the top's registers with them.

Port cells
----------

In layouts F and G each of the 788 TSV ports had a ``BUFx2_ASAP7_75t_R`` on its own track in four rows above the partitions' keep-out, all but one right under its port (one stood beside a tap), and the die grew from 166.860 to 169.020 um, 64,081 um2 against the goal of 64,700 um2. To keep M5 free for the lanes, those rows had no M5 straps over the partitions, so their rails were fed only through the channels between the partitions and at the core's ends. The whole sign-off of layout G (with ``--record``) then failed its static IR check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1064 s
           fail drop/VDD: 18.09 % (at most 2), 127 mV at ch3_wr_clk3_port_cell (375.057, 167.13)
           fail drop/VSS: 16.228 % (at most 2), 114 mV at ch0_rd_dq0_port_cell (1.539, 166.86)

The port cells near a channel saw 1 to 3% and those at the ends of the core up to 18%. The rows were taken out again (layout H), and the port cells stay open. In layout H the trim codes' port buffers, placed in the strip below the partitions, took each code twice across its partition and missed setup by up to 25 ps; in layout I the trim codes are plain wires like the other TSV nets, and the flow read +33.1 ps of setup and +18.4 ps of hold after the ECO, with no routing violation. The same run found that the loop keeping port buffers from repair had also marked the supply nets, so that global connection skipped every cell added later (1,853,890 supply pins of fill cells and late buffers on no net), and that the shift constraints used a search from a port that only the router reads; both were fixed before layout H. In layout B two host ports had lost their port buffers to repair, so every port buffer and port net is now kept from it.

Not run here: the whole sign-off and the flat timing of layout I, which are those of the release run (run 19).
