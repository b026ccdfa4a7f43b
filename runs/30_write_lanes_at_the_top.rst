Run 30: write lanes launched at the top
=======================================

Release 1.3 failed the block's sign-off only on the write lanes timed through the partitions' Liberty views, which cannot credit the clock path that a lane's data and its forwarded clock share inside a partition. This run is the third attempt at those items, after leaves in the partition's core tree (run 11) and the partition's lane trunk (run 18). The launch flops of every ``wr_dq`` and ``ca`` bit and each lane's forwarded clock stage moved to the top (``dte_lane_launch``), into nine rows above the partitions, on a branch of the top's tree for each partition with one leaf for each lane (Timing constraints chapter, section Write lanes launched at the top). The partition keeps its registered ``wr_dq`` and ``ca`` outputs on an ordinary budget and has no ``wr_clk`` outputs. Command and data leave the pins one cycle later.

The run is a series of layouts of the top on one partition, built on this machine with the make targets of the flow, each judged at the clock tree and then flat across both levels' final netlists with the parasitics that the flow extracts as the sign-off does (the partition's views' SPEF and the ECO stage's ``5_3_eco.spef``), through the project's own tree, slack and lane scripts. A whole sign-off was run on the partition and on the last layout of the top.

Partition
---------

The partition was built once from the changed RTL. Its own sign-off passed, 27 checks, with the record renewed from it:

.. code-block:: text

   SIGNOFF PASS dte_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=5.7415 period_ns=0.8889 setup_slack_ns=0.052164 hold_slack_ns=0.013548 ... exceptions=22

Setup slack rose from +12.2 to +52.2 ps and power fell from 6.84 to 5.74 mW, with the lane trunk, the lane leaves and the SLVT lane cells gone.

Layouts of the top
------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - core spread SS, ps
     - scan spread SS, ps
     - flat shift hold FF, ps
     - lanes at SS, ps
   * - 1 (commit acceefe)
     - lanes at the top, lane branches hung on the top root's input with four loads
     - 103.4
     - 119.7
     - -20.3
     - -43.3 to +31.2
   * - 2 (897d3fa)
     - partitions' scan pins levelled by delay cells; balance against the partitions' extracted insertion
     - 106.6
     - 96.6
     - -19.2
     - -46.0 to +31.1
   * - 3 (eede3a2)
     - one lane root ahead of the top's delay buffers; smaller last delay cells
     - 86.3
     - 119.6
     - -5.8
     - -43.3 to +31.6
   * - 4 (682034b)
     - ring's scan gate moved in the tree stage; scan pins levelled with a slower last cell; lane aim corrected for the estimate
     - 84.2
     - 87.1
     - +4.6
     - -43.1 to +31.1
   * - 5 (c13a2fa)
     - port row straps moved clear of the lanes rather than taken out
     - 85.2
     - 90.5
     - +11.7
     - -44.7 to +32.7
   * - 6 (9d43c13)
     - ECO rounds also for slew and load violations
     - 85.1
     - 90.5
     - +12.3
     - -44.8 to +32.8

Layout 1 put the lane branches on the net ahead of the top's root, four ``BUFx24`` loads, which slowed the whole top by some 17 ps, and the partitions' ``scan_clk`` pins stood 31 ps apart. Levelling the pins by repeated passes overshot (15 to 18 ps left), so each pin now takes its whole chain in one pass, then one more cell or a slower flavor of the last (within 4 ps at the tree stage). In layout 3 the lanes came 21 to 35 ps earlier flat than the tree stage's estimate, which reads the branches' long wires over the partitions too slow, and they became the earliest sinks in the shift mode. Layout 4 aims them 45 ps behind the top's registers in the estimate, which puts them about 10 ps behind flat. The shift-mode hold misses of layouts 1 to 3 were at the top ring's inputs (``por_rst_n``, ``ring_rst_n``, ``scan_in[32]``) and its request synchronizer, because the ECO stage moved the ring's scan gate behind the top's root after the shift-mode hold repair had run. The tree stage moves it now, ahead of that repair.

The sign-off of layout 4 found 2.32% of static drop on VDD at the west end of the port rows, over the top's 2% (review finding LR6), with the nearest VDD strap in the rows 27 um away: 76 of the 134 M5 straps there had been taken out beside the lanes' tracks. Layout 5 moves them clear of the tracks, with their vias, in steps of 0.144 um. Moved in steps of 0.008 um, their vias' M3 shapes left 615 routing violations, and moved without the M3 and M4 patches of their via stacks, 760. The sign-off of layout 5 passed the drop and found two pins 14 ps over their slew limit at SS, on a net that routing had lengthened: the ECO stage had run no round, since its slack met the aim. Layout 6 runs rounds for slew and load as well; its second round cleared them (setup +19.3 ps, hold +26.6 ps on the sign-off's extraction).

Flat figures of layout 6:

.. code-block:: text

   mode   corner  setup WNS  hold WNS
   func   SS      2.2        5.2
   func   FF      23.4       19.9
   shift  SS      152.8      49.6
   shift  FF      284.2      12.3
   func SS: latest sink u_lanes2.wr_dq[0] at 467.1 ps; spread 85.1 ps, 47.7 ps without the clock gates
   func FF: spread 67.2 ps; shift SS: spread 90.5 ps; shift FF: spread 56.9 ps

Every lane lies within -44.8 to +32.8 ps at SS and -23.7 to +11.6 ps at FF, inside the window of -50 to +35 ps that the clock uncertainty leaves; the functional setup and hold at SS above are the lanes' own. The worst flat hold from a partition's ``wr_dq`` or ``ca`` register into a launch flop is +43.9 ps at FF and +142.9 ps at SS, and all 388 hold cells ahead of the launch flops stand in the rows above the partitions (read from the final DEF).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 28)
     - layout 6
   * - die
     - 379.134 x 169.020 um, 64,081 um2
     - 379.134 x 170.370 um, 64,593 um2
   * - core clock spread, SS / FF
     - 77.5 / 54.4 ps
     - 85.1 / 67.2 ps
   * - scan clock spread over both levels, SS / FF
     - 95.7 / 62.5 ps
     - 90.5 / 56.9 ps
   * - flat functional setup / hold at SS
     - +4.0 / +10.0 ps
     - +2.2 / +5.2 ps, on the write lanes
   * - flat shift-mode hold at FF
     - +3.6 ps
     - +12.3 ps
   * - write lanes through the sign-off, setup / hold at SS
     - -15.5 / -24.9 ps
     - met

Sign-offs of the top
--------------------

The sign-off of layout 4 passed slack with all 48 items, the write lanes included, but could not read the netlist, since a cell and a wire of the forwarded clock stages shared a name; with the names made unique it failed only the drop. That of layout 5 failed only the slew of two pins. That of layout 6:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 356 s
   PASS  ir           2 of 2 items passed, 653 s
   figures: ... die_area_um2=64593 ... power_mw=112.14 period_ns=0.8889 setup_slack_ns=0.002254 hold_slack_ns=0.005255 ...
   SIGNOFF PASS dte: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This run renewed the block's recorded figures (``--record``). Its worst setup and hold, +2.3 ps and +5.3 ps at SS, are on the write lanes (``u_lanes2.wr_dq[7]`` to ``ch2_wr_dq[7]``, ``u_lanes2.ca[7]`` to ``ch2_ca[7]``). The worst register setup is +32.1 ps, and the tile handshake between partitions is no longer among the worst paths. The lanes' two 'tool:' rows left the pending list, which the sign-off had reported as matching nothing.

Not checked here
----------------

The layouts were judged on the flow's own extraction of each level, which run 29 showed to equal the sign-off's. The gate-level runs, scan shift and equivalence of the routed netlists ran only within the whole sign-offs (runs 31 and 32). The static drop in the nine rows is judged only as the sign-off and ``make signoff-physical`` judge the block (review finding LR6).
