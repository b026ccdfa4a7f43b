Interface
=========

This chapter gives what is seen at the ports and in the ring registers of ``dte`` and of its partition ``dte_channel``. It is written to verify from. The core clock period is 888.9 ps, and a cycle is one core clock cycle unless another clock is named.

Block ports
-----------

Channel ``c`` runs from 0 to 3, and lane ``l`` from 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``ch<c>_rd_dq``
     - 72
     - in
     - ``ch<c>_rd_dqs[l]`` for bits 18l to 18l+17
     - read beats from the core dies
   * - ``ch<c>_rd_dqs``
     - 4
     - in
     - own
     - read strobes, one rising edge per beat
   * - ``ch<c>_rd_trim``
     - 20
     - out
     - ``core_clk``
     - strobe trim codes, 5 bits a lane, lane l at bits 5l to 5l+4
   * - ``ch<c>_wr_dq``
     - 72
     - out
     - ``ch<c>_wr_clk[l]`` for bits 18l to 18l+17
     - write beats, from the top's launch flops
   * - ``ch<c>_wr_clk``
     - 4
     - out
     - generated
     - forwarded write clocks, ``core_clk`` inverted at the top's launch stage
   * - ``ch<c>_ca``
     - 25
     - out
     - ``ch<c>_wr_clk[0]``
     - command (bits 24 to 23) and line address (bits 22 to 0), from the top's launch flops
   * - ``host<c>_req_valid``, ``_req_ready``, ``_req_data``
     - 1, 1, 64
     - in, out, in
     - ``core_clk``
     - host request flits
   * - ``host<c>_rsp_valid``, ``_rsp_ready``, ``_rsp_data``
     - 1, 1, 64
     - out, in, out
     - ``core_clk``
     - host response flits
   * - ``ring_clk``
     - 1
     - in
     - own
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous assertion, release against ``ring_clk``
     - ring reset, active low
   * - ``ring_si``, ``ring_so``
     - 1, 1
     - in, out
     - ``ring_clk``
     - ring serial data
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - 1, 1, 1
     - in
     - ``ring_clk``
     - ring controls, sampled on the rising edge
   * - ``scan_clk``
     - 1
     - in
     - own
     - scan shift clock, 200 MHz
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - clock select and shift enable, both 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - 36, 36
     - in, out
     - ``scan_clk``
     - chains 8c to 8c+7 in partition c, chains 32 to 35 at the top
   * - ``core_clk``
     - 1
     - in
     - own
     - core clock, 1.125 GHz
   * - ``core_rst_n``, ``por_rst_n``
     - 1, 1
     - in
     - asynchronous
     - core reset and power-on reset, active low

A valid/ready transfer takes place on a rising ``core_clk`` edge where both are high. A source holds valid and its data until the transfer. Ready may depend on valid.

Every ``ch<c>_wr_dq`` and ``ch<c>_ca`` bit leaves a launch flop at the top, which takes the partition's registered output of the same name one cycle later, on the rising ``core_clk`` edge that makes the lane's forwarded clock fall. The flops have no reset, so after a power-on reset ``ch<c>_ca`` shows NOP from the fourth ``core_clk`` edge on. Every time in this chapter that counts from a command counts from the command at the pins.

Every rising edge of a read strobe writes a beat into its lane's FIFO, so a strobe must rise exactly 8 times for each READ and at no other time. ``scan_mode`` selects ``scan_clk`` at every clock root through a plain multiplexer, so it changes only while the clocks are stopped.

Host protocol
-------------

Host channel ``c`` carries requests for DRAM channel ``c`` and commands for the whole block. A request is a header flit, followed by exactly eight data flits for WRITE. A response is a header flit, followed for a READ with status OK by eight data flits and a trailer flit. Responses on each host channel leave in request order.

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - operation: 0 READ, 1 WRITE, 2 ENTER, 3 FLUSH_DONE, 4 EXIT
   * - 59:52
     - tag, returned in the response
   * - 22:0
     - READ, WRITE: channel-local line address
   * - 30:0
     - ENTER: base byte address of the range in the quadrant
   * - 51:32
     - ENTER: size of the range in bytes
   * - 3:0
     - FLUSH_DONE, EXIT: table entry

Bits not named are ignored. A line address ``a`` on channel ``c`` is global line ``4a + c`` and lies in tile ``a >> 1``. A range of ENTER covers the tiles ``base / 512`` to ``(base + size) / 512 - 1``. Since base and size must be multiples of 512, a range holds at most 2,047 tiles (a size of 1,048,064 bytes).

Response header and trailer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - operation of the request, also an unknown one
   * - 59:52
     - tag of the request
   * - 51:48
     - status: 0 OK, 1 LOCKED, 2 INVALID, 3 OVERLAP, 4 FULL
   * - 47:4
     - 0
   * - 3:0
     - ENTER, FLUSH_DONE, EXIT: the lowest free table entry when the command was taken (0 if none was free), which for ENTER with status OK is the entry allocated. READ, WRITE and unknown operations: 0

The trailer of a read holds the SEC-DED status of data word ``i`` in bits ``2i+1:2i`` (0 clean, 1 corrected, 2 uncorrectable). Its other bits are 0. The response header of a READ with status OK can leave before the data has returned, and data flits follow as they arrive. A WRITE is answered when its line enters the write FIFO. The response data has no meaning in cycles where ``host<c>_rsp_valid`` is low.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - status OK when
     - otherwise
   * - READ, WRITE
     - the line lies in no entry in state DRAINING, CONVERTING, VERTICAL or RESTORING
     - LOCKED, and a refused WRITE's data flits are taken and dropped
   * - ENTER
     - base and size are multiples of 512, size is not 0, the range ends inside the quadrant (2 GiB), overlaps no valid entry, and an entry is free
     - INVALID, OVERLAP or FULL, in that order of checks
   * - FLUSH_DONE
     - the entry is PENDING
     - INVALID
   * - EXIT
     - the entry is VERTICAL
     - INVALID
   * - others
     - never
     - INVALID

A FLUSH_DONE or EXIT response is sent when the state change is made, not when the conversion ends. The host reads the table state over the ring.

Range-lock table
~~~~~~~~~~~~~~~~

The table has 16 entries. ENTER allocates the lowest free entry as PENDING.

.. list-table::
   :header-rows: 1

   * - state
     - host access to the range
     - next state
   * - PENDING
     - allowed
     - DRAINING on FLUSH_DONE
   * - DRAINING
     - LOCKED
     - CONVERTING once every host request to a line of the range that passed its lock check in or before the cycle of FLUSH_DONE has been served by its partition; PENDING on a core reset
   * - CONVERTING
     - LOCKED
     - VERTICAL once every WRITE command of its last tile has been issued to DRAM
   * - VERTICAL
     - LOCKED
     - RESTORING on EXIT
   * - RESTORING
     - LOCKED
     - free once every WRITE command of its last tile has been issued to DRAM

An entry leaves CONVERTING or RESTORING two cycles after the last of those WRITE commands is on ``ch<c>_ca``, and a command taken in that cycle finds the new state.

A host request passes two pipeline stages. Stage 1 matches its tile against the ranges of the valid entries. Stage 2 reads the states of the matched entries in the current cycle, and the check of a READ or WRITE ends there. Without contention, a request whose header is taken on a rising edge enters stage 1 on the next edge and stage 2 on the edge after, and its check, or its take by the command arbiter, ends in the cycle that follows. ENTER spends two more cycles in stage 1, where its end tile is formed. A request waits in stage 2 while its channel holds four earlier requests whose responses have not yet passed to the host output register.

ENTER, FLUSH_DONE and EXIT end in stage 2, where the command arbiter takes one command a cycle. It takes them in batches. When no batch is open, every command then in stage 2 forms a batch, whose commands are taken one a cycle in channel order 0 to 3. A command that reaches stage 2 while a batch is open waits for the next batch. In the cycle after an ENTER allocates an entry, and while a core reset holds the block, no command is taken and no batch is formed, so a command that reaches stage 2 in such a cycle joins the batch formed in the next cycle with the commands that arrive then. Every command is checked against the table as the commands taken before it have left it.

A host request is served by its partition when a READ command is issued to DRAM for it, or when a WRITE's line enters the write FIFO. A partition serves host requests in the order it accepted them.

Pipeline rules
~~~~~~~~~~~~~~

These rules were settled with the protocol models (see the Protocol model chapter).

- An access that waits in stage 2 keeps its match current: an entry that ENTER allocates while it waits is compared with it in the next cycle.
- ENTER checks overlap and free entries against the table in the cycle that the arbiter takes it. After an allocation the table takes no command in the next cycle.
- The snapshot of FLUSH_DONE counts, on each channel, every access whose check ended in or before its cycle. In the next cycle it is cut back to the youngest of those accesses that is not yet served and whose line lies in the range, and a channel without such an access counts as drained. Accesses checked before the ENTER of the range count too. DRAINING ends only when each channel's served count has reached its snapshot, served pulses still on their way included.
- The read hold compares a READ with the write FIFO as it stands at the start of the cycle. There is no other bypass.
- A request counts as answered once the host has taken its whole response.
- After a core reset, a tile whose reads were in flight is read again whole, and a tile whose write-back had started is written again whole from its slot.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - requests
     - outcome
   * - one line
     - host requests of its channel
     - They take effect in the order in which their headers were taken. A READ returns the data of every WRITE to its line taken before it and of none taken after it. A line is reached only from its own host channel and from the walker, so two host channels never meet on one line.
   * - one line
     - a host request and the walker
     - They do not meet. The walker reads and writes only ranges in CONVERTING or RESTORING, where host access is LOCKED, and a range converts only after every access to it that passed before its FLUSH_DONE has been served.
   * - one line, in the write FIFO
     - a READ and an earlier WRITE
     - A READ, host or walker, is held while a line of the write FIFO has its address and that line's WRITE command has not been issued. The core dies execute commands in bus order, so the READ returns the written data. Writes leave the write FIFO in the order they entered it.
   * - one range
     - a READ or WRITE and a FLUSH_DONE of the PENDING entry that covers it, on any channels
     - An access whose check ends in or before the cycle in which FLUSH_DONE is taken is allowed and drained. One whose check ends later is LOCKED.
   * - one range
     - a READ or WRITE and an ENTER of a range that covers it, on another channel in the same cycle
     - The order is free. The access is allowed either way, since a PENDING entry allows access.
   * - the lock table
     - commands of several channels
     - Taken in batches as given under Range-lock table. Of two ENTERs of overlapping ranges the first gets OK and the second OVERLAP, and of two FLUSH_DONEs or EXITs of one entry the first gets OK and the second INVALID.
   * - the walker
     - ranges that become CONVERTING or RESTORING
     - The walker converts one range at a time. Ranges queue in the order in which they become CONVERTING or RESTORING, and ranges that do so in the same cycle queue in entry order.
   * - the sequencer of a channel
     - host and walker requests
     - One request is served a cycle, the first of these that has its resources: a host request that has waited 256 cycles at the head of the partition's host queue, a walker READ, a walker WRITE, the host request at the head. A READ needs a free line of the read return buffer, no hold by the write FIFO, and a cycle at least 8 after the last READ in which no WRITE command starts. A WRITE needs its 8 words and space in the write FIFO. A host request also needs space for its response. A host request that lacks its resource never holds up the walker.
   * - ``ch<c>_ca``
     - READ commands and the head of the write FIFO
     - The head of the write FIFO goes as a WRITE command in any cycle without a burst in progress, and a READ takes only the other cycles.
   * - the read return buffer of a channel
     - host and walker READs
     - It holds 4 lines, and a line is reserved before each READ. Host reads hold at most 3, so a host that holds its response ready low stops neither the walker nor the other channels. Such a host still delays the conversion of a range to which it sent accesses before FLUSH_DONE that are not yet served, since the drain waits for them.
   * - the ring
     - ``ring_capture``, ``ring_shift`` and ``ring_update`` high on one edge
     - Capture takes precedence over shift, and an update loads the shift stages as they stood before the edge.
   * - the ring and the core
     - an update and the datapath
     - No register that the datapath reads changes during a shift. Core copies of configuration load only on the update toggle, and a trim code reaches ``rd_trim`` only while its channel is idle (section Register ring).

Worst host wait
~~~~~~~~~~~~~~~

A host request that reaches the head of its partition's host queue, and has its resource, is issued within 256 + 8 cycles, since a walker command ahead of it occupies its lane for at most 8 cycles.

Reset and the host port
~~~~~~~~~~~~~~~~~~~~~~~

From the third ``core_clk`` edge after ``core_rst_n`` falls until the third edge after it rises, every ``host<c>_req_ready`` and ``host<c>_rsp_valid`` is low. During a power-on reset the same holds from the first edge after ``por_rst_n`` falls until the fifth edge after it rises, or until the third edge after ``core_rst_n`` rises if that is later. The last transfer before a core reset can take place on the third edge after ``core_rst_n`` falls, and the first after it on the fourth edge after ``core_rst_n`` rises. After a power-on reset the first is on the sixth edge after ``por_rst_n`` rises, or on the fourth after ``core_rst_n`` rises if that is later. A core reset ends every host transfer in flight. The host withdraws valid, drops partial requests and partial responses, and sends a header as its first flit after the reset. The block's first response flit after the reset is a header. Requests that were accepted and not answered are dropped without response, and the host repeats them after the reset. A command (ENTER, FLUSH_DONE or EXIT) whose response the reset cut off may have been taken, so the host reads the table states over the ring before it repeats one.

Transform
---------

Tile ``t`` holds global lines ``8t`` to ``8t+7``. Word ``w`` of line ``r`` of the tile, ``W[r][w]``, is bytes ``8w`` to ``8w+7`` of line ``8t+r``. Entry writes plane ``b`` of column ``w`` as word ``b`` of line slot ``w`` (line ``8t+w``):

``V[w][b] bit (8r + k) = W[r][w] bit (8k + b)`` for ``r``, ``w``, ``b``, ``k`` from 0 to 7.

Exit writes the inverse, ``W[r][w] bit (8k + b) = V[w][b] bit (8r + k)``. A line's channel-local address is unchanged, so every line is rewritten in place.

SEC-DED code
------------

Each 64-bit word ``d`` carries 8 check bits ``p`` as an extended Hamming (72,64) code. Codeword positions 1 to 71 hold the check bits ``p[j]`` at position ``2^j`` (``j`` from 0 to 6), and the data bits ``d[0]`` to ``d[63]`` in rising order at the other positions (3, 5, 6, 7, 9 and on). ``p[j]`` is the XOR of the data bits whose position has bit ``j`` set. ``p[7]`` is the XOR of all data bits and ``p[0]`` to ``p[6]``.

On decode the syndrome ``s`` is the recomputed ``p[6:0]`` XOR the received ones, and ``e`` is the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``e``
     - result
   * - 0
     - 0
     - clean
   * - any
     - 1
     - corrected, flipping the bit at position ``s`` (position 0 is ``p[7]``); uncorrectable if ``s`` is above 71
   * - not 0
     - 0
     - uncorrectable

An uncorrectable word is never repaired. On a host read its data is returned as read and the trailer marks it. On a walker read it marks its column, and every word that the walker writes from that column carries the check bits of its data XOR ``8'h03``, which decode as uncorrectable. The channel's error counters count corrected and uncorrectable words of every read.

DRAM channel
------------

A beat is a word with its check bits. Lane ``l`` carries data bits ``16l`` to ``16l+15`` on beat bits ``18l`` to ``18l+15``, and check bits ``2l`` and ``2l+1`` on beat bits ``18l+16`` and ``18l+17``.

.. list-table::
   :header-rows: 1

   * - ``ca[24:23]``
     - command
     - rule
   * - 0
     - NOP
     - ``ca[22:0]`` is 0
   * - 1
     - READ
     - the core dies return the line's 8 beats on all four lanes, beat ``i`` with strobe rising edge ``tRL + i`` cycles after the command, at any phase, which may differ from one READ to the next, with the rising edges of one lane at least one period apart
   * - 2
     - WRITE
     - the block drives beat ``i`` of the line in the ``i+1``-th cycle after the command
   * - 3
     - never driven
     -

``ca[22:0]`` is the channel-local line address: column ``ca[4:0]``, bank ``ca[8:5]``, row ``ca[22:9]``. A command is driven for one cycle. ``wr_dq`` is 0 in every cycle that carries no beat. The core dies open and close rows and refresh on their own. READs are at least 8 cycles apart, and so are WRITEs. Read data at the pins is valid from 200 ps before to 200 ps after its strobe's rising edge, and write data switches within 60 ps of its forwarded clock's falling edge. ``tRL`` is 8 to 16 cycles, and the ring holds the value that the core dies use.

Register ring
-------------

The ring runs from ``ring_si`` through the top segment and partitions 0 to 3 to ``ring_so``. Each segment is a data register with the capture, shift and update discipline of the boundary-scan register described in *Embedded Development in Practice: JTAG Debugging and QSCI Serial Communication* (section 2.2, the TAP controller) and *JTAG Debug Interface in Depth: Protocol, State Machine and Troubleshooting* (sections 3.1 and 3.2, the TAP state machine and the data registers). On a rising ``ring_clk`` edge:

.. list-table::
   :header-rows: 1

   * - control
     - action
   * - ``ring_capture``
     - every shift stage loads its field's captured value
   * - ``ring_shift``
     - every segment shifts one bit toward ``ring_so``; a segment's highest bit takes the bit from upstream
   * - ``ring_update``
     - the partitions' configuration update registers load from their shift stages, and an update toggle is sent to the core
   * - none
     - every register holds

Controls that are high on one edge act as given under Requests that meet. Bit 0 of the last segment drives ``ring_so``, so fields shift out lowest bit first, partition 3 first. No register that the datapath reads changes during a shift: core copies of configuration load only on the update toggle, a few cycles after ``ring_update``.

The ring holds 292 bits. An access is a capture, 292 shifts and, for a write, an update. After a capture, ``ring_so`` shows ring position 0, and each shift brings the next position. A bit driven on ``ring_si`` for shift ``n``, counted from 0, lies at position ``n`` after the 292nd shift, so the bits go in and come out in the same order. Bit ``b`` of a segment lies at these positions:

.. list-table::
   :header-rows: 1

   * - segment
     - positions
     - bit ``b`` at
   * - partition 3, ``u_channel3``
     - 0 to 56
     - ``b``
   * - partition 2, ``u_channel2``
     - 57 to 113
     - ``57 + b``
   * - partition 1, ``u_channel1``
     - 114 to 170
     - ``114 + b``
   * - partition 0, ``u_channel0``
     - 171 to 227
     - ``171 + b``
   * - top
     - 228 to 291
     - ``228 + b``

Configuration fields are written by shifting the new value into their positions followed by an update, and read by a capture. Status fields are read only: a value shifted into them is lost at the next capture. Every shift stage is 0 after a ring or power-on reset. The ring ignores its controls on the first two rising ``ring_clk`` edges after ``ring_rst_n`` or ``por_rst_n`` rises.

Partition segment (57 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - capture loads
   * - 4:0
     - ``trl``, core dies' read latency in cycles, 8 to 16
     - read, write
     - 16, by ring and power-on reset
     - update register
   * - 9:5, 14:10, 19:15, 24:20
     - ``trim0`` to ``trim3``, strobe trim codes of lanes 0 to 3
     - read, write
     - 16, by ring and power-on reset
     - update register
   * - 40:25
     - ``corrected``, corrected words read, saturating at 65,535
     - read
     - 0, by core and power-on reset
     - holding register
   * - 56:41
     - ``uncorrectable``, uncorrectable words read, saturating at 65,535
     - read
     - 0, by core and power-on reset
     - holding register

A capture returns the update registers, not the core copies. The core copies of ``trl`` and of the trim codes are 16 after a power-on reset and are kept through core and ring resets. A ``trl`` outside 8 to 16 is used as the nearest bound. A new trim code reaches ``rd_trim`` only while its channel is idle: every READ issued has returned its 8 beats on all four lanes, and ``trl + 12`` cycles have passed since the last READ command on ``ch<c>_ca`` and since the synchronized release of any core or power-on reset. Between a core reset's synchronized assertion and its traffic clear the count goes on, so an idle channel can take a new code then. All four codes of a channel change together.

Top segment (64 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - state of table entry ``e`` at bits ``3e+2:3e``: 0 free, 1 PENDING, 2 DRAINING, 3 CONVERTING, 4 VERTICAL, 5 RESTORING
   * - 51:48
     - entry that the walker is converting, or the last one it converted while it is idle
   * - 63:52
     - tiles of that entry not yet written back, 0 when idle

The walker takes up the next range only once every tile of the previous one is written back. After a core reset the count includes a tile that is written again.

Every field of the top segment is status and read only, and ``ring_update`` does not act on it. A tile counts as written back once every partition has issued both of its WRITE commands. Status reaches the ring through a holding register that the core refreshes continuously by a request and acknowledge handshake, so a capture returns a value at most 60 ns old. The partitions' error counters reach their segments the same way. After ``ring_rst_n`` rises, this holds from the sixth rising ``ring_clk`` edge on. ``ring_clk`` may stop between accesses, and after it runs again the same holds from the sixth rising edge on. A capture on the first five edges can return the holding register's reset value, 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``por_rst_n``
     - 96 cycles and 4 ring cycles
     - everything
     -
   * - ``core_rst_n``
     - ``32 + 8 * WRITE_FIFO_DEPTH`` cycles, 96 at the depth of 8
     - requests in flight (dropped without response), queues, the lane FIFOs, the read return buffer, the sequencer, the transpose unit, the error counters, the strobe-side pointers; DRAINING entries return to PENDING
     - the lock table otherwise, the walker's queue of ranges and its progress, the buffer slots and the transpose buffer's contents, the core copies of configuration and the applied trim codes
   * - ``ring_rst_n``
     - 4 ring cycles
     - ring shift, update and holding registers, to their reset values, without an update toggle
     - the core copies of configuration

``por_rst_n`` is asserted asynchronously and released through a synchronizer in each clock domain. The minimum length of ``core_rst_n`` covers the synchronizer, the drain of a full write FIFO at 8 cycles a line, and the clear. ``core_rst_n`` is synchronized on both edges. On its synchronized assertion, the third ``core_clk`` edge after ``core_rst_n`` falls, the block takes its last request and makes its last change to state that the reset keeps. A READ that the sequencer issues on that edge still leaves on ``ch<c>_ca`` on the next edge, through the launch stage, and no READ leaves after it. Every write line that entered the write FIFO was answered, so write launch issues them all, then parks ``ca`` at NOP. The traffic state is cleared 12 cycles after the assertion or once the write FIFO is empty, whichever is later, and held until the synchronized release. A core reset therefore never loses an answered write. The strobe-side pointers are cleared asynchronously by that clear and released with it, while the strobes are idle, since every read returns within ``tRL + 8`` = 24 cycles of its command at the pins. While ``scan_mode`` is 1 every synchronized reset is held released.

After a core reset, the walker resumes its range. A tile whose reads were in flight is read again. A tile whose write-back had started is written again from its buffer slot. A DRAINING entry is PENDING again, and the host repeats its unanswered flush writes and its FLUSH_DONE. ``ring_rst_n`` leaves the core running with its configuration, and a later update loads the reset values only if the host shifts them in.

Partition ports
---------------

``dte_channel`` has its TSV pins on its north edge and the rest on its south edge. It has no forwarded write clock, since the write lanes are launched at the top.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``rd_dq``, ``rd_dqs``, ``rd_trim``
     - 72, 4, 20
     - in, in, out
     - the block's ``ch<c>_`` ports of the same name
   * - ``wr_dq``, ``ca``
     - 72, 25
     - out, out
     - registered write beats and command, one cycle ahead of the block's ``ch<c>_wr_dq`` and ``ch<c>_ca``, which the top's launch flops take from them
   * - ``req_host_valid``, ``req_host_ready``, ``req_host_write``, ``req_host_addr``
     - 1, 1, 1, 23
     - in, out, in, in
     - host line request (READ or WRITE) that has passed its lock check
   * - ``req_host_served``
     - 1
     - out
     - one-cycle pulse for each host request served, in acceptance order
   * - ``req_walk_valid``, ``req_walk_ready``, ``req_walk_write``, ``req_walk_addr``
     - 1, 1, 1, 23
     - in, out, in, in
     - walker line request
   * - ``req_walk_written``
     - 1
     - out
     - one-cycle pulse for each walker WRITE command issued to DRAM
   * - ``wdata_valid``, ``wdata_ready``, ``wdata_data``
     - 1, 1, 64
     - in, out, in
     - host write words, 8 per WRITE, in request order
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_ack``, ``rsp_data``, ``rsp_status``
     - 1, 1, 1, 64, 2
     - out, in, out, out, out
     - host responses in acceptance order: one flit with ``rsp_ack`` high for a WRITE, eight data words with their SEC-DED status for a READ
   * - ``tile_exit``
     - 1
     - in
     - 0 for entry and 1 for exit, changed only while ``tile_idle`` is high
   * - ``tile_out_valid``, ``tile_out_ready``, ``tile_out_data``, ``tile_out_poison``
     - 1, 1, 64, 1
     - out, in, out, out
     - walker words to the crossbar: the read words of walker READs on entry, the column words of each line slot on exit
   * - ``tile_in_valid``, ``tile_in_ready``, ``tile_in_data``, ``tile_in_poison``
     - 1, 1, 64, 1
     - in, out, in, in
     - walker words from the crossbar: column words on entry, row words on exit
   * - ``tile_idle``
     - 1
     - out
     - no walker request, word or line is held in the partition
   * - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - 1 each
     - in
     - as at the block, with ``ring_si`` from the segment upstream
   * - ``ring_so``
     - 1
     - out
     - bit 0 of the segment, to the segment downstream
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - scan clock, clock select and shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - the partition's 8 chains
   * - ``core_clk``, ``core_rst_n``, ``por_rst_n``
     - 1 each
     - in
     - core clock and the block's resets

The valid/ready pairs follow the rule of the block ports. Times that this chapter counts from a command at the pins, such as ``tRL``, the write beats and the trim idle count, count from the partition's ``ca`` port plus one cycle. A walker WRITE takes its data from the next line of walker words that the partition assembles: on entry, the 8 planes of the next column from ``tile_in``; on exit, the next 8 row words from ``tile_in``. On entry the words of a column arrive in row order ``r`` = 0 to 7; on exit a slot's planes are read in order ``b`` = 0 to 7 and leave as column words in row order. A poisoned word on ``tile_in`` poisons every word written from its column on entry, and its own word on exit.

Strobe trim cell
----------------

The trim cell ``dte_strobe_trim`` sits outside the block on each strobe line, between the core dies and ``ch<c>_rd_dqs[l]``. It delays its input strobe ``strobe_in`` by ``124 + 20 * code`` ps to ``strobe_out``, with ``code[4:0]`` taken from ``ch<c>_rd_trim``. The core dies return strobes edge-aligned with their data, so code 16 (444 ps, half a period) centres the strobe in the data eye. A code that changes while a strobe pulse is in the cell can split the pulse, which is why the block changes a lane's code only while the lane is idle.

Views of the trim cell
~~~~~~~~~~~~~~~~~~~~~~

Chip integration places the trim cell as a black box. Its abstract and its timing views are generated together (``make trim-views``) and committed beside the behavioural model.

.. list-table::
   :header-rows: 1

   * - file in ``views/dte_strobe_trim``
     - content
   * - ``dte_strobe_trim.sv``
     - behavioural model, used by the testbench
   * - ``dte_strobe_trim.lef``
     - abstract, macro of class BLOCK
   * - ``dte_strobe_trim_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS, TT and FF

The cell is sized for a line of 31 buffer stages between its 32 taps, a 32-to-1 select of 31 two-input AND-OR gates, buffered and inverted code bits, and an input and an output stage. In the kit's cells this is about 8 um2 (a BUFx2 is 0.073 um2 and an AO22x1 0.131 um2). The line is given about 45% utilization, so that the tap wiring can be matched and decoupling and tap cells fit, which makes 18.7 um2. The outline is the square of 4.32 um, a multiple of the grid common to the placement sites and the M4 and M5 tracks (0.432 um across and 2.16 um up), so the macro can be placed on that grid with every pin on a track.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - use
     - layer and edge
   * - ``strobe_in``
     - input
     - clock
     - M4, west, track 50
   * - ``code[4:0]``
     - input
     - signal
     - M4, west, tracks 38, 32, 26, 20 and 14
   * - ``strobe_out``
     - output
     - clock
     - M4, east, track 50
   * - ``VDD``, ``VSS``
     - inout
     - power, ground
     - M5, two straps each, 0.12 um wide, over the full height

Track ``n`` is the M4 track at ``0.012 + 0.048 n`` um from the bottom edge. The strobe pins are declared as clock pins, because they carry the read strobes that clock the block's read capture and should get the routing rules of clock nets. M1 to M3 are obstructed over the whole cell, and M4 outside the 0.12 um pin columns at the west and east edges. M5 is obstructed between the straps, so no signal is routed across the delay line below M6, to keep coupling off the taps. The straps are joined from M6 by the chip's power grid.

Each timing view holds one arc from ``strobe_in`` to ``strobe_out`` for each code, selected by its ``when`` condition. A case analysis on ``code`` therefore times exactly that tap, and with ``code`` left open a timing tool takes the shortest and the longest tap as the minimum and the maximum. The arcs are positive unate, since the cell delays both edges alike. The code pins have no arc to ``strobe_out``, because the block changes a lane's code only while the lane is idle. A code change under a strobe pulse, which the model shows as a split pulse, is therefore not timed.

At TT, with a 20 ps input transition and a 5.76 fF load, the delay is the model's ``124 + 20 * code`` ps. Around that point it grows by 0.25 ps for each ps of input transition and by 1.0 ps for each fF of load, and the output transition is ``8 + 2.2 C`` ps for a load of ``C`` fF. SS and FF scale the TT delays and transitions by factors taken from the kit's RVT buffers (BUFx2 and BUFx4 at mid-table), since the line is a chain of such buffers.

.. list-table::
   :header-rows: 1

   * - corner
     - supply, temperature
     - delay factor
     - transition factor
     - code 0
     - code 16
     - code 31
   * - SS
     - 0.63 V, 100 C
     - 1.42
     - 1.60
     - 176.1 ps
     - 630.5 ps
     - 1056.5 ps
   * - TT
     - 0.70 V, 25 C
     - 1.00
     - 1.00
     - 124.0 ps
     - 444.0 ps
     - 744.0 ps
   * - FF
     - 0.77 V, 0 C
     - 0.73
     - 0.69
     - 90.5 ps
     - 324.1 ps
     - 543.1 ps

The line is not compensated for process, voltage or temperature, so the code that delays the strobe by half a period is about 9 at SS and 24 at FF, against 16 at TT. The input capacitance is 0.60 fF on ``strobe_in`` and 0.55 fF on each code bit at every corner, and ``strobe_out`` drives at most 46.08 fF. Leakage is an estimate of 1.5 nW, and the views carry no internal power.

Checks of the trim cell views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - checks
   * - ``check-trim-views``
     - the model's port list, the abstract and the three timing views have the same pins, directions and bus ranges, and the abstract and the timing views have the same supply pins
   * - ``check-trim-views-fails``
     - that check fails on an abstract with ``strobe_in`` and ``strobe_out`` swapped, on one without ``strobe_out``, on a timing view with a 4-bit code and an extra pin, and, as a check that could not run, on a cut-off timing view
   * - ``trim-views-read``
     - the router reads the kit's technology LEF, the abstract and the three timing views with no warning, and times the cell at codes 0, 1, 16, 30 and 31 at each corner, where TT must match the model within 0.5 ps and SS must be slowest and FF fastest
   * - ``trim-views-read-fails``
     - that read fails on a cut-off timing view and on one without arcs
   * - ``trim-views-yosys``
     - Yosys reads the three timing views as black boxes with no warning
   * - ``trim-views-yosys-fails``
     - that read fails on the cut-off timing view

The views are estimates for integration, not a characterization. No layout of the cell exists, so the abstract is not compared with one, and the delays, capacitances and corner factors were not simulated.
