Run 37: the RTL repairs laid out again
======================================

Four faults of the RTL were mended in one change (commit 45df850): exit now converts at 16 cycles a tile, the RTL's assertions are off in the shift mode, a drain waits only for the accesses that its range can meet, and the walker fields no longer read a new entry with 0 tiles. The row stage's change and the assertions' gate sit in the partition, the drain and the walker fields at the top, so both levels were laid out again from synthesis. Eleven layouts were built before both levels passed their sign-off. Each miss came from the flow or the constraints, not from the new logic, and each fix below is in the flow or the constraints of this release.

Testbench and models
--------------------

Every new test failed on the previous RTL and passes on the new one (``scripts/run_bench.sh``, Verilator):

.. code-block:: text

   previous RTL:  FIGURE cycles_per_tile 18.00
                  exit at tRL 16 and strobe phase 111 ps ran at 18.00 cycles per tile, over 16   (16 such errors)
                  read beat with no READ outstanding            (dte_read_return, in the shift-mode case)
                  entry 0 shows state 2 on the ring after its FLUSH_DONE   (host 0 holding 4 reads outside it)
                  walker reports entry 0 with 0 tiles to go while it is ENTRY_RESTORING with tiles left
   new RTL:       FIGURE cycles_per_tile 16.00, all 32 swept entries and exits at 16.00
                  range written 2,512.6 cycles after FLUSH_DONE with host 0 holding (bound 2,760)
                  lock: the held READs of the lower and the higher range left on ca in cycles 32437 and 32437

With the first version of the new RTL and the testbench of release 1.5, ``core_reset`` with seed 7 failed its worst host wait, 267 cycles against 256 + 8. A probe bound into the sequencer showed the READ urgent for 13 cycles, and in 5 of them it had no free line of the read return buffer, which the rule does not count. The testbench's estimate of when a READ reaches the head of its queue does not see that lack. With the new testbench the run's timing shifts and its worst wait is 262 cycles.

The protocol models follow the new drain rule. The FLUSH_DONE-order property no longer holds: with the old check put back, ``pipeline_order`` finds a range flushed second that converts first, since the first one waits for an access in its range. It is replaced by the same-cycle entry-order invariant. ``message_hold`` adds a host that stops taking responses. State counts are in the Protocol model chapter.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - partition, routed
     - top, clock tree
     - top, routed
     - top after the ECO
     - found
   * - a
     - new RTL
     - +36.4
     - -39.2
     - +5.4
     - stopped
     - 45 routing violations left by an ECO round; 12 partition pins over the slew limit, 542 ps at SS
   * - b
     - ``scan_mode`` freed for the partition's slew repairs
     - +32.3
     - -73.3
     - -36.7
     - -20.7
     - a 131 ps hold cell on ``tile_out_ready``, from the shift-mode repair of the ports
   * - c
     - hold from ports into scan data inputs cut in the shift constraints
     - +33.1
     - +5.4
     - +34.2
     - +5.3
     - partition sign-off: two chains lost; 258 ports timed for setup with hold cut
   * - d
     - chains' output buffers kept through placement
     - +13.5
     - -49.9
     - +8.7
     - -29.8
     - five pins over the slew limit sent the ECO into rounds
   * - e, f
     - slew repair after the hold repair on the global routes; the ECO's slew repair ahead of its setup repair
     -
     -
     - -407.1
     - -40.5
     - both withdrawn
   * - g
     - shift constraints as before; data inputs of scan flops repaired with 10 ps; the ECO mends slew by drivers
     - +18.6
     - -91.2
     - -22.9
     - -34.4
     - the tile handshake: 393.5 ps out of the partition's view, 249.8 ps at the top, 243.9 ps into the other
   * - h
     - handshake budgets of 510 and 600 ps in the partition
     - -130.8
     -
     -
     -
     - the shift-mode repair padded ``tile_out_ready`` (-18.5 ps before repair)
   * - i
     - ``tile_out_ready`` with 30 ps of minimum input delay in the shift mode
     - +22.2
     - +11.8
     - +2.8
     - +4.9
     - hold +20.0 ps, no pin over the slew limit, no ECO round kept
   * - j
     - core width rounded down to whole sites; setup repaired on the partition's global routes
     - +33.1
     - +13.2
     - +53.9
     - +63.3
     - partition SIGNOFF PASS; top sign-off: rd_trim output hold in the shift mode -61.5 ps at SS, static drop 2.63% on VDD at the lanes' root
   * - k
     - trim codes' port cells ``HB4xp67`` from placement; the lanes' root one strap pitch west of the top's root
     - +33.1
     - +12.2
     - +29.3
     - +32.2
     - the layouts signed off in this run, rebuilt in run 38

Setup slacks are the flow's, in ps at SS with the write lanes left out. The top's "after the ECO" column is read on the sign-off's extraction.

Slew. The partition's slew repairs freed ``scan_en`` from its case analysis but not ``scan_mode``, so the repair took the tree of ``scan_mode`` for a constant, and an ``INVx1`` of it drove 12 clock mux gates over 60 um. Release 1.5's layout had the same net shorter. Both repairs now free ``scan_mode`` too. At the top, two hold cells into the crossbar and one ``AO221x1`` went over the limit on the sign-off's extraction. A round of the ECO for them rebuffered 1,415 nets and left -87.4 ps, and so did a round that ran its slew repair before its setup repair (layout f), which refutes the idea that the setup repair's unrouted nets caused it. A slew repair on the global routes after the hold repair put in 6,336 buffers (layout e). The ECO stage now mends such pins by their drivers: on layout d it took out the two hold cells, which had 90 ps of hold in hand at FF, and sized the gate up, and the layout kept +11.6 ps with no pin over the limit.

Scan chains. The placement's repair took out the output buffers of chains 0 and 7, which stand in series with the port buffers, and the clock tree stage, which finds the chains by those buffers, built six chains of 1,799 flops. The partition's sign-off failed its structure check on the unread ``scan_in[0]`` and ``scan_in[7]``. The buffers are now kept through the placement's repairs.

Tile handshake. The partition's budgets of 355.6 ps on both handshake pins were each met with room, while the top missed the round trip in layouts a, b and g. The partition's clock-to-output was 393.5 ps through its view, since an ``INVx1`` and a ``BUFx2`` met the pin's own budget. ``tile_out_valid`` now takes an output delay of 510 ps and ``tile_out_ready`` an input delay of 600 ps (Timing constraints chapter, section Partition port budgets). With the tighter budget the tree put the handshake's registers later, and the shift-mode hold from ``tile_out_ready`` at a minimum input delay of 0 then padded its paths, 134 ps of setup lost in the partition (layout h). Cutting those hold checks in the constraints is refused by the sign-off, which wants every timed port to keep a hold check. The shift-mode repair now takes the data inputs of scan flops with the chains' 10 ps rather than the port margin, and ``tile_out_ready`` takes a minimum input delay of 30 ps in the shift mode. That figure is derived from the top's structure (the walker's registers lead the partition's in the shift mode), not measured on this layout before it was set; the flat timing across the levels checks the real paths.

Die area. The RTL repairs added 6.8 um2 of cells to the partition, and rounding the core's width to the nearest site gave one site more, a die of 9,175.7 um2 against the limit of 9,171 um2 (the partition's goals check). The width is now rounded down, which gives release 1.5's outline at 62.0% starting utilization. The partition then routed at -5.9 ps, since the handshake's budget left the paths behind ``tile_out_ready`` no room for the 40 ps that routing took from them and the partition's route stage repaired only slew and hold. It now repairs setup on the global routes too.

Top sign-off. On layout j the top's sign-off missed two checks. In the shift mode it clocks each partition from the ``core_clk`` port, ahead of the partition's real scan path, and the trim codes' outputs missed hold at the block's pins by up to 61.5 ps at SS, 37.9 ps at TT and 25.2 ps at FF, on 74 of 80 pins. The codes keep over 180 ps of setup at SS and change only while their channel is idle, so their port cells are ``HB4xp67``. Swapped in the ECO stage, the wider cells left 48 routing violations in the port rows, so they go in with the other port cells in placement. The static drop reached 2.63% on VDD at SS at the lanes' root buffer, which stood with the top's root buffer and delay buffers in adjacent rows beside SRAM bank 1; the lanes' root now stands one M7 strap pitch west of the top's root.

Not run
-------

The shift-mode case of the testbench has no conversion after the return. The testbench cannot tell a drain that waits for an access's answer from one that waits for its serve, and has no case with several reads, or a WRITE, of the range held.
