Run 23: partitions' clock pins fed from the port (not taken)
============================================================

In the shift mode each partition's ``core_clk`` pin carries ``scan_clk`` from the top's core clock mux, so the partition's own core clock mux sees its unselected input toggle (``shift_core_clk_toggle`` in ``signoff/pending``, review finding SC6). This run tried the fix in a branch, on the layouts of commit 6220add: the partitions' ``core_clk`` pins took the block's ``core_clk`` port, which the shift mode holds low, in place of the top's muxed clock. It is the first attempt at that item, and it was not taken.

The change
----------

- RTL of the top: the four partitions' ``core_clk`` pins on the ``core_clk`` port. The scan gates in front of their ``scan_clk`` pins stayed on the muxed clock.
- Partition views: at each corner a functional model and a shift-mode model, each written in a session of its own from its mode's constraints, joined into one Liberty view. The functional model carries the arcs of ``core_clk``, the strobes and ``ring_clk``, the shift model those of ``scan_clk``. The top's shift constraints lost the copies of ``scan_clk`` at the partitions' strobe and ring pins and held ``ring_clk`` and the strobes low at the ports.
- The partition's view check ran once a mode, each session comparing only the arcs of its own clock pins. Both passed at SS (worst -1.0 ps functional, -1.8 ps shift), and a view with a late ``scan_clk`` arc at ``scan_out[3]``, a view without its shift half and a join of SS and FF models all failed as they must.
- Top clock tree: the partitions' pins on the port's net, the scan gates and the top's root on the mux's. Delay cells in front of the partition pins brought them level with the top's registers less a partition's insertion: four ``BUFx4f`` a pin, 190.5 to 194.1 ps at SS. The latest sink came to 433.5 ps (492.6 ps in run 21).

The proposal was reviewed first by a reviewer with no part in it (Design review chapter, section Review of the partitions' clock pins on the port, findings PC1 to PC8). Two findings were major: nothing bounded the skew between the levels in the shift mode, and the levels lost the clock path that they had shared through the mux, on every path between a partition and the top.

Results
-------

Sign-off of the top, ``--only parasitics,slack,electrical`` (and ``clocks``, ``constrained``, ``sdc``, ``exceptions`` on the first layout), beside the write lanes' 'tool:' rows:

.. list-table::
   :header-rows: 1

   * - layout
     - functional setup, SS
     - shift-mode hold, SS
     - shift-mode hold, FF
   * - scan gates as in the RTL (``ICGx1``)
     - met
     - -102.3 ps, ``scan_in[6]`` to ``u_channel0/scan_in[6]``, 132 endpoints
     - -57.3 ps, 288 endpoints
   * - scan gates swapped to ``ICGx5`` SLVT
     - -15.0 ps, ``u_channel0/tile_out_valid`` to ``u_channel3/tile_out_ready``, 3 endpoints
     - -5.2 ps, ``scan_in[6]``, 1 endpoint
     - -22.9 ps, ``ch0_rd_dq[10]`` to ``u_channel0/rd_dq[10]``, 159 endpoints

.. code-block:: text

   FAIL  slack        41 of 48 items passed, 270 s
           fail setup/func/SS: -0.015043 ns (at least 0), u_channel0/tile_out_valid to u_channel3/tile_out_ready; 3 of 14472 endpoints miss
           fail hold/shift/SS: -0.005192 ns (at least 0), scan_in[6] to u_channel0/scan_in[6]; 1 of 8737 endpoints miss
           fail hold/shift/FF: -0.022884 ns (at least 0), ch0_rd_dq[10] to u_channel0/rd_dq[10]; 159 of 8737 endpoints miss

Causes, from the reports:

- Timed along the real scan path, each partition's shift clock passes the scan gate, which as ``ICGx1`` drove the partition's pin with a 210 ps edge and 127.6 ps of delay at SS. The top's views at release 1.1 time the shift mode through the partitions' ``core_clk`` arcs, which do not pass the gate, so no sign-off so far has seen this edge. The flat timing across the levels does, and meets it.
- With the partitions on the port's net the functional balance no longer needs the delay stage ahead of the top's root, so in the shift mode the partitions' registers lie behind the top's by the gate and their longer scan path. The top's shift hold repair leaves partition pins out.
- The tile handshake runs from one partition through the walker into another in one cycle. The partitions now part from each other at the port's tree and each has its own four delay cells, so the timer credits less of their clock path than when they shared the mux's tree.
- The shift model checks the read lanes' data inputs against ``scan_clk`` along the real path into the lane registers, which the partition's own shift constraints keep for its port budgets.

What it would take: a balance of both modes at once (delay ahead of the top's root, more in front of the partitions), the delay in front of the partitions shared by all four, a shift model written without the hold checks at scan flops' data inputs, which capture nothing in that mode, and a new flat measurement of the partition-to-top paths. Each of these trades functional margin between the levels, whose worst flat slack is +0.6 ps at SS in run 22. The branch was dropped, ``shift_core_clk_toggle`` stays open with this attempt, and the scan gates' slow edge is listed among the weaknesses.
