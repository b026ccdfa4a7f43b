Run 35: the ECO's scan hold cells and the top's clock balance
=============================================================

The top of run 34 kept 634 scan hold cells, most of them on hops that the sign-off's extraction shows could do without. The ECO stage now opens with ``eco_scan.tcl``, which takes them out where the hop keeps 5 ps at SS and FF without them (Floorplan chapter, section Scan chains). Three layouts of the top were built in this run. The partition is that of run 34 throughout.

First layout: the hold cell removal
-----------------------------------

.. code-block:: text

   before the hold cell removal: shift mode hold WNS -3.4 ps, TNS -3.4 ps
   ECO: 621 hold cells taken off 621 scan inputs, 13 scan inputs keep theirs
   after the hold cell removal: shift mode hold WNS 6.5 ps, TNS 0.0 ps

The miss before the removal lay on ``scan_in[33]`` into the top's first flop of that chain, whose port cell the ECO's next step swaps for a slower one. A first version of the step then ran the hold repair in the same session, on the sign-off's extraction and the estimates of the changed nets. It inserted 4,640 hold cells on the scan inputs for that one miss and left every hop at 17.8 ps or more, so the step now only removes cells.

Both levels' whole sign-off ran on this layout with ``--record``: ``dte_channel`` SIGNOFF PASS with 27 checks, ``dte`` SIGNOFF PASS with 29, and ``runs/signoff.csv`` was renewed from them (commit bb10e2b). The partition's cell area fell from 6,276 to 5,853 um2 and the top's from 6,684 to 6,189 um2. Power stayed at 5.74 and 112.1 mW.

The project's flat timing across the levels (``make signoff-timing``) failed on this layout:

.. code-block:: text

   func   SS      -26.2      -49.6  3        7.0       0.0  0
   setup  func  SS      -26.2  core_clk  core_clk  u_core_reset.quiesce$_DFF_P_/QN  host3_rsp_valid
   latest sink u_crossbar.g_bank[3].u_bank.u_macro/rclk at 510.5 ps, earliest u_channel3/u_write_fifo.g_entry[4].u_gate.u_icg/CLK at 393.9 ps; spread 116.7 ps, 78.7 ps without the clock gates
   FAIL: spread 116.7 ps, over 100

The top's registers stood at 478.6 ps on average at SS flat and the partitions' at about 450 ps, where release 1.4 had 445.4 and 440.5 ps. The host outputs' budget counts from the mean arrival of every register, most of them in the partitions, so a top register 28 ps late costs those paths 28 ps, and the failing path also carried a hold cell from the repair on the global routes. In the tree stage the top was balanced to 457.6 ps against an aim of 453.4 ps, and then the ring's scan gate went onto the top root's output and the lane root onto its input, which took the top's registers to 469.3 ps in the estimate (release 1.4: 442.0 to 448.4 ps). Routing added 9 ps more than the estimate, where release 1.4's had taken 3 ps off.

Second layout: the balance after the loads
------------------------------------------

The top's delay buffers now go in after the ring's scan gate and the lane branches, with the same aim. The top's registers ended at 447.5 ps in the estimate and flat 8 ps ahead of the partitions'. Flat timing of this layout, on the top's final netlist and the extraction of its final DEF that the sign-off uses, with the partition's sign-off files:

.. code-block:: text

   func SS: setup +3.6 ps, hold +6.5 ps; core_clk spread 81.3 ps
   shift SS: scan_clk spread 100.2 ps
   shift FF: hold -1.2 ps at host2_rsp_data[7]

In the shift mode the top's registers follow the same tree, and the partitions' follow their scan pins, so the top standing ahead widened the scan clock's spread and brought the outputs' hold forward.

Third layout: the aim 8 ps later
--------------------------------

The partitions' registers are taken 8 ps later in the aim (``partition_mean_insertion`` 223 ps), which added one ``BUFx4f`` delay stage, and the top's registers ended at 454.9 ps in the estimate:

.. code-block:: text

   func SS: setup +3.8 ps (write lanes), hold +6.8 ps; core_clk spread 88.9 ps
   func FF: setup +24.3 ps, hold +7.9 ps; core_clk spread 62.6 ps
   shift SS: hold +23.4 ps; scan_clk spread 84.6 ps
   shift FF: hold +4.2 ps at host2_rsp_data[7]; scan_clk spread 55.7 ps
   write lanes: -43.2 to +31.2 ps at SS, -22.9 to +10.7 ps at FF, every lane met

The repair on the global routes put in 1,197 functional hold cells where the first layout's put in 3,529, and the top keeps 3,897 functional hold cells against release 1.4's 4,358. The ECO stage took 617 of the 630 scan hold cells. This layout is the one that run 36 builds from a clean checkout.

Not run
-------

The sign-off was not run on the second and third layouts here. The flat figures of those two layouts come from the project's timing sessions run by hand on the flow's own final netlist and extraction, not through ``make signoff-timing``, and run 36 repeats them in full.
