Run 12: whole sign-off of the top
=================================

``signoff run signoff/dte.toml --out build/signoff/dte --record -j 10`` on the routed top of ``make final-dte``, with the partition of run 11 as its hardened block. The top is timed on the partition's views, so its slack leaves out paths inside the partitions; the project's own flat timing (run 13) covers those.

First run
---------

The first whole run, on the top built by the flow of commit 350ca5c, failed in three checks and passed 26, ``levels`` among them:

.. code-block:: text

   FAIL  crossings  reset/por_rst_n: core_rst_n reaches u_channel0.core_rst_n, which is no flip-flop ...
   FAIL  electrical slew/func/SS: 34 pins over; worst u_channel3/scan_in[3] 0.8174 ns (at most 0.32)
   FAIL  slack      output_setup/func/SS: -0.12241 ns, u_channel2/ca[10] to ch2_ca[10]; 338 of 769 endpoints miss
                    output_hold/func/SS: -0.070702 ns, u_channel3/wr_dq[36] to ch3_wr_dq[36]; 287 of 733 endpoints miss
                    setup/func/SS: -0.007246 ns, ch3_rd_dq[56] to u_channel3/rd_dq[56]; 5 of 14472 endpoints miss
                    removal/shift/SS: -0.039111 ns, por_rst_n to u_por_core_sync.stage1$_DFF_PN0_/RESETN
                    output_hold/shift/SS: -0.20619 ns, u_channel0/wr_dq[31] to ch0_wr_dq[31]; 504 of 785 endpoints miss
                    hold/shift/SS: -0.068612 ns, u_top_ring.acknowledge to u_top_ring.u_acknowledge_sync.stage1/D
   SIGNOFF FAIL dte (not signed off): 26 passed; failed: crossings, slack, electrical

The causes, and what changed:

* The reset entry of the crossings asked that the raw resets reach only synchronizers, and the partitions' reset pins are no flip-flops. Each partition synchronizes its resets itself and its own run checks that crossing, so those paths are now listed as the partitions' own.
* The scan inputs run from the west edge to all four partitions and were never repaired for slew, because the constraints hold them constant in both modes. The top now lifts that case analysis for its slew repair after the tree, as it does for ``scan_clk`` and ``scan_en``.
* The write lanes and read lanes had port buffers and repair cells in the strip, far below ports that stand right above their partition pins, which skewed the lanes by up to 120 ps. The lane, strobe and command nets are now left as wires at the top, and the strobes get no tree there.
* Reset removal and synchronizer hold in the shift mode: the shift-mode hold repair now serves them at the top too, since ``scan_clk`` is buffered (an unbuffered ``scan_clk`` had put some 3 ns into the top's shift-mode clock, and the repair then spent 500 ps and 2,800 delay cells there).
* Output hold in the shift mode at ports driven by the partitions: see below.

The changed top then routed with 20 to 434 violations on M6 over the SRAM stack in five trials. Global routing now sees 35% less of M6, and the detailed router is called until its count stops falling. That routed clean.

Final run
---------

The top built by the flow of commit 33ed2b0 routed without violations (setup +15.7 ps and hold +18.2 ps by the flow's extraction, write lanes left out). Its whole run, with ``--record``, passed 27 checks and failed two, each on items that now stand in ``signoff/pending``. The run was repeated without ``--record`` once that list was written, and ended in ``SIGNOFF OPEN dte (not signed off): 28 passed; open: slack, electrical``, the record check passing against the figures of the first.

.. code-block:: text

   PASS  lock size structure design bench(33) crossings coverage equiv rtl grid placement macros gatesim
         parasitics corners lvs power ir drc mutants clocks exceptions constrained sdc(40) levels goals
   FAIL  electrical port_buffers: 692 ports meet logic with no buffer or pad between: ch0_ca[0], ...
   FAIL  slack      output_setup/func/SS: -0.017075 ns, u_channel1/ca[0] to ch1_ca[0]; 388 of 769 endpoints miss
                    output_hold/func/SS: -0.016967 ns, u_channel1/wr_dq[70] to ch1_wr_dq[70]; 388 of 733 endpoints miss
                    output_hold/shift/SS: -0.25875 ns, u_channel2/wr_dq[35] to ch2_wr_dq[35]; 427 of 785 endpoints miss
                    output_hold/shift/TT: -0.19107 ns; output_hold/shift/FF: -0.15463 ns
   SIGNOFF FAIL dte (not signed off): 27 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, functional mode, other than the write lanes
     - +29.0 ps and +51.7 ps at SS, +138.8 ps and +17.7 ps at FF
   * - write lanes through the partitions' views, SS
     - setup -17.1 ps, hold -17.0 ps
   * - setup and hold slack, shift mode, SS
     - +714.8 ps, -258.8 ps (ports driven by the partitions)
   * - mean arrival of ``core_clk`` at the top's registers, SS
     - 368.4 ps
   * - sign-off's clock latency and skew (the top's registers only)
     - 541.9 ps, 128.0 ps
   * - static IR drop (the top alone, SRAMs at their Liberty power)
     - 1.42%
   * - power on the workload, TT, four partitions included
     - 110.1 mW
   * - cells placed at the top, and over all levels at synthesis
     - 44,415 and 127,289
   * - coverage, mutants
     - 100% of lines and branches; 27 of 30 and 19 of 20

The remaining misses:

* ``port_buffers``: the TSV lanes, strobes and command buses are wired straight to partition pins about 1 um below their ports, and each such pin has the partition's own port buffer or lane driver. A buffer at the top can stand only in the strip, where it skewed the lanes by up to 120 ps in the first run.
* The write lanes' -17 ps: through a partition's view the timer sees no clock path common to a lane's data and its forwarded clock, so the 5% derates count on the partition's whole tree. Flat across the levels, with that common path credited, every lane is inside its window (run 13).
* Output hold in the shift mode: the top's registers take ``scan_clk`` through the functional core tree, balanced for ``core_clk``, while the partitions' registers take it at their pins, so the ports that a partition drives change up to 259 ps before the mean scan clock arrival from which their budget counts. The flat timing of run 13 finds the same on the real scan clock paths, up to 175 ps. The partitions' scan clock would have to be delayed to the top's, which this release does not do.

Left out by the command, from its notes: the DRC deck ran on 130 of the die's 646 windows; the GDS was traced to pins without device extraction; the SRAMs are black boxes taken as their LEF pins, and their power is only what their Liberty states; the partitions are timed by their views, not flat, and checked only at their pins in LVS; crossings inside the partitions are not seen here.
