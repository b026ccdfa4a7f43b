Flegetonte-DTE specification
============================

Flegetonte-DTE is the data transposition engine of one quadrant of the logic die of a processing-in-memory DRAM stack. It sits between four host channels and the four DRAM channels of its quadrant. In normal operation it passes 64-byte line reads and writes from each host channel to its own DRAM channel. When the host enters a range, the engine rewrites it one 512-byte tile at a time from the host's line-striped layout into bank-local bit-planes for the near-bank processing units, and on exit it restores the range. The design is implemented in ASAP7 at 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, as a top level ``dte`` with four hardened copies of the channel partition ``dte_channel``.

Ports, formats, ring registers and the ordering rules are given in the Interface chapter. This chapter gives the structure, the budgets and how they were derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - top
     - ``dte``
     - 1
     - about 30,700 own
     - eight transpose-buffer banks, rotation crossbar, tile walker, range-lock table, four host ports, top ring segment, write lane launch stage
   * - partition
     - ``dte_channel``
     - ``u_channel0`` to ``u_channel3``
     - about 24,200 each
     - four read-capture lanes, read return buffer, SEC-DED decode and encode, write FIFO, double-buffered bit-plane transpose, command sequencer, write launch, ring segment

The partition is one hardened block, placed four times in orientation R0 and instantiated without parameter overrides, so a partition does not know its channel number. Its one sizing parameter is ``WRITE_FIFO_DEPTH`` (legal 8 to 24), a localparam of ``dte_channel``, which is set to 8.

Size
----

The first estimates were 22,000 cells for a partition and 17,000 for the top, 105,000 for the block. The planned sizes are corrected from the first synthesis runs: a partition of about 24,200 cells at a write FIFO depth of 8 and a top of about 30,700, so the block takes about 127,000 cells.

The first synthesis put the partition 35% over its estimate at a write FIFO depth of 16 (run 01). The write FIFO is the unit that moves the size most, since each entry takes 547 flip-flops for its line, address and compare, and a share of the head read. After the partition's retiming it cost about 890 cells an entry between the depths of 8 and 16, and the depth was set to 8, the lowest that is accepted (run 02). The top's host ports, crossbar, lock table and walker each came out larger than planned, and no function was cut to reach the estimate (run 03).

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - run
   * - partition
     - write FIFO, 8 entries
     - about 7,100
     - 02
   * - partition
     - read lanes, read return buffer, SEC-DED, transpose, host write stage, walker path, sequencer, write launch, ring segment, resets and clock muxes
     - about 17,000
     - 02
   * - partition
     - all
     - 24,157
     - 11
   * - top
     - host ports
     - 4 x 3,330
     - 03
   * - top
     - crossbar
     - 7,028
     - 03
   * - top
     - lock table
     - 5,188
     - 03
   * - top
     - walker
     - 3,715
     - 03
   * - top
     - top ring segment, resets and clock muxes
     - about 1,500
     - 03
   * - top
     - all
     - 30,719
     - 12
   * - block
     - four partitions and the top
     - 127,289
     - 12

The sign-off limits lock the planned cells at 44,000 for the partition and 34,000 for the top, twice the first estimates, because synthesis settings alone can move a count by half. These figures bound synthesis rather than estimate it: the sign-off command's size check passes a synthesized netlist of up to 1.5 times them, 66,000 and 51,000 cells.

Outline
-------

The partition's die is 87.534 x 104.760 um (9,170.1 um2), against a limit of 9,171 um2. It was derived from the partition's netlist at a starting utilization of 62% (Floorplan and power grid chapter, section Partition), and it is frozen at RTL freeze, so it is no longer sized from the netlist. The block's die is limited to 64,700 um2. The layouts of this release have a die of 379.134 x 170.370 um, 64,593.1 um2, with nine rows above the partitions for the port cells and the write lanes' launch flops (run 30).

Data layout
-----------

A DRAM channel has 16 banks of 16,384 rows of 2 KiB, so 2^23 lines of 64 bytes. Global line ``L`` is held in channel ``L mod 4`` at channel-local line ``L div 4``. Tile ``t`` is the eight global lines ``8t`` to ``8t+7``, so every channel holds two consecutive local lines of each tile (``2t`` and ``2t+1``) in one row. The entry map and its inverse are given in the Interface chapter (section Transform). The map moves (line, word, byte, bit) from ``(r, w, k, b)`` to ``(w, b, r, k)``, a permutation of order four, so exit must apply the inverse and not the entry map again. A test tile must hold distinct bits in every position (random tiles and a walking bit), since a tile of equal bytes passes either map.

Datapath
--------

Entry of one tile:

1. The walker issues two line reads to each partition. The partition captures the beats, decodes and corrects them, and returns the words on ``tile_out``.
2. The crossbar writes word ``W[r][w]`` into bank ``(r + w) mod 8`` at address ``8s + r``, where ``s`` is one of 16 buffer slots. The four channels are taken in lockstep. In each cycle all four deliver word ``w`` of their line ``r = c + 4h``, so the four banks differ.
3. When a slot holds its 64 words, the crossbar reads columns. Channel ``c`` takes column ``w = c + 4h``, one row a cycle, again in lockstep, so the four banks read differ.
4. The partition collects the 8 words of a column in one half of its transpose unit while the other half hands its 8 planes to the write FIFO as one line.
5. The line leaves on the write lanes, SEC-DED encoded at the FIFO's output, after a WRITE command with the line's own address.

Exit runs the same structure backwards. The partition reads its two line slots, turns each slot's 8 planes into the 8 words of its column, and the crossbar writes them as columns. Rows are then read out to channel ``r mod 4`` and written back without transposition. A row stage in the partition collects each line's 8 words and takes the first word of the next line in the cycle in which its full line enters the write FIFO, so exit keeps 8 cycles a line, as entry does. The SRAMs have one read and one write port, so the write phase of tile ``t+1`` and the read phase of tile ``t`` share every cycle.

Both patterns rotate four channels into eight banks: channel ``c`` meets bank ``(c + k) mod 8``, with ``k = 4h + w`` for rows and ``k = 4h + r`` for columns. The crossbar is therefore a rotation by ``k`` in each direction, and no two channels meet one bank in a cycle.

A host write passes its host port, the two-stage lock check, the partition's host queue, the sequencer, the write FIFO and the write lanes. A host read returns through the read lanes, the lane FIFOs, decode, the read return buffer and the host response port.

Throughput
----------

Per tile each channel reads 16 words and writes 16 words. At one word a cycle each way, a tile takes 16 cycles, 512 bytes every 14.2 ns, or 36 GB/s. This needs every read lane and every write lane busy in every cycle of a conversion: one READ and one WRITE command every 8 cycles on each channel, with reads of tile ``t+1`` overlapping the write-back of tile ``t``.

A line of the read return buffer is held for a read round trip of about ``tRL + 15`` cycles (command flop, the top's launch flop, ``tRL``, eight beats, two synchronizer stages, alignment and decode, then the hand-off of the last word), 31 cycles at ``tRL = 16``. With a READ every 8 cycles, four lines cover 32 cycles, so the read return buffer holds four lines and the sequencer reserves a line before each READ. The launch flop at the top added one cycle, which leaves one cycle of margin, and a fifth line is not needed.

.. list-table::
   :header-rows: 1

   * - measured at ``tRL = 16``
     - launch in the partition
     - launch at the top
   * - reservation to the last decoded word of the line
     - 28 to 29 cycles
     - 29 to 30 cycles
   * - reservation to release of the line
     - at most 30 cycles
     - at most 31 cycles
   * - host READ header accepted to its first data flit, uncontended
     - 31 cycles
     - 32 cycles

The figures come from ``make measure-round-trip``, which binds a probe into every read return buffer and host 0's port and runs the bench's workload, with the strobe phase swept over the whole period, and its latency run. The first column is the same measurement on the RTL before the launch stage moved to the top. The workload run fails if any entry or exit of its eight ranges at swept strobe phases, at ``tRL`` 16 and 8, takes more than 16 cycles a tile, and the probe fails a line held over 32 cycles. Host reads may hold at most three of them, so a host that stops taking responses cannot stop the walker. The lane FIFOs never fill, because the core side pops a beat from all four lanes in every cycle in which each holds one.

The tile rate is met without host traffic. While a range converts, walker requests come first on each channel, and a host request that has waited 256 cycles at the head of its queue goes next. The worst host wait is stated in the Interface chapter.

Read latency
------------

Counted in core cycles from the strobe edge at the pins to the ``core_clk`` edge that launches the first data flit on the host port, without contention. The bound is 9.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - total
   * - beat written into the lane FIFO, Gray write pointer advanced on the strobe edge
     - 0
     - 0
   * - pointer captured by synchronizer stage 1 (arrival bounded to 400 ps)
     - at most 2
     - 2
   * - synchronizer stage 2
     - 1
     - 3
   * - FIFO read and lane alignment register
     - 1
     - 4
   * - SEC-DED decode and correct register
     - 1
     - 5
   * - partition response register at its south edge
     - 1
     - 6
   * - top response register beside the partition
     - 1
     - 7
   * - host output register at the block's south edge
     - 1
     - 8

About half a cycle is left, since the strobe tree and the phase of the capturing core edge come on top. No stage may be added. The bench's latency run measures 6.98 cycles (figure ``bench_read_latency_cycles`` of ``signoff run signoff/dte.toml --only design,bench``), the same as before the launch stage moved to the top, since that stage is on the write side. The host sees each READ one cycle later, because its command leaves the pins one cycle later (section Throughput). The response header of a read leaves as soon as the read is the oldest response on its channel, ahead of the data, and its SEC-DED status follows in a trailer flit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - SDC name
     - source
     - period
     - reaches
   * - core clock
     - ``core_clk``
     - port ``core_clk``
     - 888.9 ps
     - all datapath, SRAMs, every level
   * - read strobes
     - ``ch<c>_rd_dqs<l>`` at the top, ``rd_dqs<l>`` in a partition
     - input ports
     - 888.9 ps, unknown phase
     - one lane's capture FIFO and Gray write pointer
   * - write clocks
     - ``ch<c>_wr_clk<l>``
     - generated on the top's output port from ``core_clk``, inverted
     - 888.9 ps
     - forwarded with write lane ``l``
   * - ring clock
     - ``ring_clk``
     - port ``ring_clk``
     - 10 ns
     - ring segments
   * - scan clock
     - ``scan_clk``
     - port ``scan_clk``
     - 5 ns
     - every flip-flop in shift mode

Every level muxes its own clock roots to ``scan_clk`` under ``scan_mode`` through ``dte_clock_mux``. Clock gates are ``dte_clock_gate`` (an ICG cell whose test enable is ``scan_en``), and synchronizers are ``dte_sync`` and ``dte_reset_sync``.

The top's core clock mux drives the tree of the top's registers, clock gates and SRAMs. Each partition's ``core_clk`` pin takes the ``core_clk`` port, on a branch of the port's tree that leaves it beside the mux, so the pins are low in the shift mode, when the port is held low, and no partition's core clock mux sees its unselected input toggle. Delay stages ahead of that branch's root are shared by the four pins. Each partition's ``scan_clk`` pin takes the mux's output through a ``dte_clock_gate`` that ``scan_mode`` opens, on the first level of the mux's tree, so the pin is low in the functional mode and carries ``scan_clk`` in the shift mode. In the shift mode ``scan_clk`` thus reaches the top's registers along the tree that ``core_clk`` takes in the functional mode, and the partitions' registers through their scan pins and their own scan path, which is 41.9 ps longer on average than their core path at SS in the routed partition. The delay ahead of the partitions' branch is set so that their registers lag the top's by about 30 ps in the shift mode, which puts the top's registers inside the spread of the partitions' own. The strobe and ring domains remain roots of their own in the shift mode, behind their muxes. In a partition they receive ``scan_clk`` 25 to 40 ps ahead of its core registers on average at SS. The top's ring scan gate takes its clock from the net of the top's tree that brings the top's ring registers nearest its core registers in the shift mode, ahead of the top's root. ``scan_clk`` reaches the mux from its port on the west edge through three buffers that the clock tree stage places along its way. Over the registers of both levels it spreads 90.0 ps at SS, within the core clock's 100 ps (run 40). Every scan chain hop between roots has a lockup latch.

The crossings are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - strobe
     - core
     - per-lane asynchronous FIFO of 8 entries of 18 bits, 4-bit Gray write pointer, two-flop synchronizer; the fourth pointer bit serves an overflow assertion
   * - ring
     - core
     - update toggle through a two-flop synchronizer, which loads core copies from the stable update registers
   * - core
     - ring
     - status snapshot by a request and acknowledge handshake into a ring-side holding register, which ``ring_capture`` samples
   * - reset inputs
     - every domain
     - ``dte_reset_sync`` for ``por_rst_n`` and ``ring_rst_n``, both edges of ``core_rst_n`` through ``dte_sync``

Every crossing keeps ``set_max_delay -ignore_clock_latency`` of at most 888.9 ps with ``set_false_path -hold``, and each Gray pointer bus 400 ps, which bounds its bit-to-bit skew to 400 ps and its delay to well under one strobe period. No clock groups are used.

Core clock tree budget, at SS with the 5% late derate and the port's driving cell: block pin to each partition's ``core_clk`` pin at most 280 ps, partition pin to flops at most 250 ps, 530 ps in total against 595 ps. The top's own flops and SRAM clock pins are balanced to the partitions' flops, and flat skew is at most 100 ps. Each strobe tree keeps its lane's capture flops within 25 ps. The launch flops of each write lane stand at the top, in rows under the lane's ports, and they and the lane's forwarded clock stage hang on one leaf of the top's core clock tree, so the lane stays inside its window of 60 ps at SS and FF. They take the partition's registered ``wr_dq`` and ``ca`` outputs one cycle later, so command and data both leave the pins one cycle later and their timing against each other is unchanged.

Modes and resets
----------------

Sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en`` are 1 by case analysis and ``scan_clk`` clocks every flop. There is no capture mode in this release. ``scan_clk`` must be held low in the functional mode, and ``core_clk``, ``ring_clk`` and the strobes in the shift mode, since a clock mux moves its output edge by 7 to 12 ps when its unselected input toggles.

The resets, their minimum lengths and what each clears are given in the Interface chapter (section Resets). The core reset is synchronized on both edges, so the state that it keeps (lock table, walker progress, buffer slots, core copies of configuration) never sees a partial update. Its synchronized assertion first stops every port and every state update, lets write launch issue every line of the write FIFO (each was answered when it entered), and clears the traffic state once the FIFO is empty, at least 12 cycles later. The launch flops at the top have no reset. They follow the partition's command bus, which is parked at NOP, one cycle later, so a READ that the sequencer issues on the assertion edge leaves the pins on the next edge. The minimum length of 96 cycles at a FIFO depth of 8 covers a full FIFO at 8 cycles a line, and the return of every outstanding read (``tRL + 8`` = 24 cycles), so the strobe-side pointers are released while the strobes are idle. Control flops take synchronous resets from these synchronizers, since ASAP7's scan flops have no asynchronous reset. Only the strobe-side write pointers, whose clock does not run during a reset, and the reset synchronizers themselves reset asynchronously.

Power and IR drop
-----------------

Static IR drop is at most 3% per rail over the whole stack of levels, counting 3 mW per SRAM macro. It is shared out as 1% in a partition and 2% at the top, since the drops add. Partitions route to M6 with supply pins on M6. The top routes to M7 and joins them from M7.
