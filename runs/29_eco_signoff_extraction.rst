Run 29: the ECO stage judged on the sign-off's extraction
=========================================================

The top's ECO stage repairs the routed database in rounds and keeps the best round (Floorplan chapter, section Routing). It judged each round on the router's own extraction of the database in its session. On release 1.3's layout (run 26) it printed +11.2 ps of functional setup at SS with the write lanes left out, where the sign-off read +3.8 ps on the tile handshake, from ``u_channel3/tile_out_valid`` through the walker's join to ``u_channel0/tile_out_ready``. The partition and the stage's input were not changed: every layout below starts from release 1.3's ``5_2_route.odb``, with the partition's views of that release.

Cause
-----

Release 1.3's final layout was extracted three ways with the kit's rules and the same resistance for each cut layer: by the router from its database, by the router from the final DEF read afresh with the kit's LEFs and the macros' abstracts, and by the open extractor from that DEF, as ``extract_def.tcl`` does for the views. The first two gave the same capacitance and resistance for every net. Reading the DEF afresh changes neither wires nor vias, and the cut resistances are set from one list in both. The router's ``read_spef`` without a corner serves every corner, which matches the sign-off's single set of RC rules. The third is byte for byte the sign-off's ``SS.spef``, apart from its date.

The difference lies in the extractors. On the handshake's nets the router's extraction has 3 to 16% less capacitance, mostly coupling (16 to 24% less), and about 1% less resistance. On short nets it goes the other way (a median of 20% more below 1 fF), so over the whole die it holds 79.5 pF against the sign-off's 73.5 pF. The router's options for the reach of coupling and the depth of context left every figure unchanged. When the router's timer read the sign-off's SPEF, the handshake came out at +3.7 ps against the sign-off's +3.8 ps, and every other functional figure below agreed within 0.1 ps. The extraction therefore accounts for the whole functional gap:

.. code-block:: text

   net driven by                          extraction   total fF  ground fF  coupling fF  ohms
   clkbuf_leaf_2_core_clock_partition/Y   sign-off       6.654      5.071        1.583   677.6
                                          router         6.036      4.769        1.266   673.7
   rebuffer506/Y                          sign-off       9.415      6.627        2.789   906.7
                                          router         7.864      5.739        2.124   901.7
   rebuffer3171/Y                         sign-off      11.522      5.353        6.169  1105.6
                                          router        11.205      5.962        5.243  1097.9

On that path the router's reading brings the data 14.7 ps earlier, from the launch clock's leaf through the handshake's legs, and the capture clock 3.4 ps earlier, so the path gains 11.3 ps of slack.

Fix
---

The stage now writes the DEF of the layout before the rounds, of the layout after the scan changes and of each routed round. It extracts each DEF in a session of its own with ``extract_def.tcl``, which the views' rule already runs, using the kit's LEFs and the SRAM's and partition's abstracts. It then reads the SPEF with ``-corner`` for SS and for FF, and prints and chooses its rounds on those figures. ``eco_keep.tcl`` extracts the stage's saved ``5_3_eco.def`` the same way. Its ``5_3_eco.spef`` equals an extraction of the final DEF with the sign-off's list of LEFs, apart from the date. The make rule passes the extraction command and the LEFs to the stage, and the stage's hash includes ``extract_def.tcl``. Each extraction takes about 23 s. The stage ran 6 minutes here with three rounds. A call on a missing DEF stops the stage with ``extraction of ... failed``, and the extractor's log names the file (run once, as a failure case).

The stage's printed figures (setup and hold WNS with both corners loaded, write lanes left out) were:

.. list-table::
   :header-rows: 1

   * - step
     - before, router's extraction (run 26's log)
     - after, sign-off's extraction
   * - before the ECO
     - +4.0, +18.1 ps
     - -2.9, +17.0 ps
   * - scan port cells and ring gate
     - -1.2, +17.2 ps
     - -2.9, +15.8 ps
   * - round 1
     - +11.2, +18.1 ps (target met)
     - +4.2, +17.0 ps
   * - round 2
     -
     - +4.5, +17.0 ps
   * - round 3
     -
     - +3.9, +17.0 ps
   * - kept, read afresh
     - round 1, +11.2, +18.1 ps
     - round 2, +4.5, +17.0 ps

In run 22 a round read 6 ps better in its own session than when its database was read afresh. Here the kept round reads +4.5 ps both ways.

Flow against sign-off
---------------------

Each figure is the worst slack over every endpoint except the write lanes' data and command outputs (``ch*_wr_dq*``, ``ch*_ca*``), one corner at a time. Sign-off figures before the change come from the release's own reports (``signoff/dte/timing``). Figures after the change come from OpenROAD sessions that time the new final DEF as the sign-off does: the same libraries (including the sign-off's copies of the sequential ones), the same constraints and sign-off variables, and the DEF's extraction read before and after the constraints. On release 1.3's layout these sessions reproduce the sign-off's reports exactly (+3.8, -15.5 and -24.9 ps in the functional mode at SS, +356.9 and +39.9 ps in the shift mode at SS). Flow figures are the router's timer, with each mode's constraints, on the stage's own ``5_3_eco.spef``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before: flow
     - before: sign-off
     - after: flow
     - after: sign-off style
   * - func SS setup
     - +11.2 (``u_channel0/tile_out_ready``)
     - +3.8 (same)
     - +4.5 (same)
     - +4.6 (same)
   * - func SS hold
     - +54.0 (``u_por_ring_sync.stage2/D``)
     - +53.8 (same)
     - +53.8 (same)
     - +53.8 (same)
   * - func FF setup
     - +121.6 (``u_channel1/rd_dq[47]``)
     - +121.6 (same)
     - +121.6 (same)
     - +121.6 (same)
   * - func FF hold
     - +18.1 (``u_top_ring.shift[51]/SI``)
     - +17.0 (same)
     - +17.0 (same)
     - +17.0 (same)
   * - shift SS setup
     - +293.4 (``ch0_wr_clk[0]``)
     - +356.9 (``ch3_wr_clk[0]``)
     - +292.5 (``ch3_wr_clk[0]``)
     - +374.9 (same)
   * - shift SS hold
     - -51.0 (``ch2_rd_trim[3]``)
     - +39.9 (``u_request_sync.stage1/D``)
     - -55.3 (``ch1_rd_trim[3]``)
     - +35.4 (same)
   * - shift FF setup
     - +369.0 (``ch0_wr_clk[0]``)
     - +406.8 (``ch3_wr_clk[0]``)
     - +361.9 (``ch3_wr_clk[0]``)
     - +410.9 (same)
   * - shift FF hold
     - -33.9 (``ch2_rd_trim[3]``)
     - +12.9 (``u_request_sync.stage1/D``)
     - -32.5 (``ch1_rd_trim[3]``)
     - +11.7 (``u_request_sync.stage1/D``)

In the functional mode the flow now agrees with the sign-off within 0.1 ps at both corners and on both checks. Before the change the gap was 7.4 ps at SS setup and 1.1 ps at FF hold. The write lanes, which the stage leaves out, read 0.4 to 0.7 ps worse in the router's timer than in the sign-off's on the same parasitics. On the sign-off's reading the new layout's handshake has +4.6 ps of setup against release 1.3's +3.8 ps.

Not reached and not checked
---------------------------

The 2 ps aim is not met in the shift mode, and the extraction is not the cause there. On release 1.3's layout with the sign-off's own SPEF, the router's timer reads shift-mode hold at ``ch1_rd_trim[3]`` at -34.6 ps, where the sign-off reads +45.9 ps. Its setup at ``ch3_wr_clk[0]`` is +279.2 ps against +356.9 ps. The ports count from ``at_mean_arrival scan_clk``, which the sign-off's SDC helper returns as a ``-reference_pin``, and the router's timer takes that reference differently. At the registers the gap is smaller but still above 2 ps on the same parasitics: +35.4 against +39.9 ps at SS (``u_top_ring.u_request_sync.stage1/D``), and +7.6 ps at FF at ``u_top_ring.holding[36]/SI``, where the sign-off reads +15.7 ps. The flow prints no shift-mode figure of its own after the ECO. The flat timing across the levels and the sign-off remain the judges of that mode. The shift-mode hold at the partitions' ports fell from +45.9 to +35.4 ps at SS in the sign-off style, and its worst at FF from +12.9 to +11.7 ps.

The whole sign-off was not run on the new layout, and neither were GDS, the deck's DRC, LVS, IR drop, power or ``make signoff-timing``. The router reported no routing violation after each round. The flow was not rebuilt from a clean folder: the stage's input and the partition's views were copied from release 1.3's build. The route stage and the partition's stages still print their figures on the router's extraction.
