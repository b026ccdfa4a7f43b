Run 10: detailed routing of the top
===================================

Run 09 left 2,853 detailed-routing violations, most of them over and beside the SRAM stack on M4 and M6. Global routing had asked up to 139% of the routable tracks near (215.5, 10.3) um, at the pin edge of the sixth SRAM. Each trial below repeated ``make route-dte`` from the floorplan in a scratch copy of the project, with run 09's partition views. The routed layouts that follow were built by the make targets of the commit named in the README.

.. list-table::
   :header-rows: 1

   * - trial
     - change from run 09
     - global routing, worst demand
     - detailed routing violations
   * - run 09
     - none
     - 139%
     - 2,853
   * - A1
     - pin channel 25.92 um, back gap 4.32 um, placement density 0.45
     - 138%
     - not routed
   * - C1
     - stack 2.16 um above the core's bottom edge
     - 143%, with overflow
     - not routed
   * - A2
     - crossbar band 17.28 um, host band 10.8 um
     - under 115%
     - 867
   * - B2
     - A1, with the stack 2.16 um above the core's bottom edge
     - under 115%
     - 1,257
   * - C2
     - crossbar band 12.96 um, host band 8.64 um
     - under 115%
     - 1,540
   * - B3
     - SRAM pins midway between M5 tracks
     - under 115%
     - 609
   * - C3
     - C2 with the SRAM pins midway between M5 tracks
     - under 115%
     - 0

Two causes added up. The SRAMs block M1 to M4, so only M6 crosses the stack from east to west, while the crossbar and the host ports join all four partitions to the stack and to the west edge; the bands above and below the stack carry what M6 cannot. The second cause showed in the violation map. Of the eight SRAMs, the three whose pins happened to lie under an M5 track (the second, fourth and seventh) held the M4 violations at their pin edges, while the other pin edges were clean; most of the M6 violations lay over the sixth and seventh SRAMs, under the heaviest crossing traffic. The SRAM pins are 24 nm squares 24 nm from the macro's own M4 rails, so a via dropped onto a pin from an M5 track breaks the rails' spacing rules. Placed midway between two M5 tracks, every pin is reached along M4 from its channel.

C3 became the floorplan: the strip grew from 50.22 to 57.78 um and the die from 379.134 x 157.140 to 379.134 x 164.700 um. Once setup was also repaired on the global routes, C3 left 298 violations on M6 over the stack. A crossbar band of 15.12 um (trial A4) routed clean with 3.2 ps of setup slack, while bands of 15.12 and 10.8 um (trial C4) left 13. The margin is thin, and small changes of the netlist move the count. The release uses 15.12 um: a strip of 59.94 um and a die of 379.134 x 166.860 um.

Not tried: SRAMs turned by 90 degrees, and routing blockages over the stack.
