Protocol model
==============

The range-lock protocol of the block is model-checked in Murphi with rumur (Debian package ``rumur``, version 2025.02.02). Two models sit in ``model/protocol``. The message model follows host requests, the lock table, the partition queues, the write FIFO, DRAM and the walker one message at a time, with a core reset at any point. The pipeline model follows the same request path one core cycle at a time, through the two lock-check stages, the command arbiter, the drain counters, the host queue and the write FIFO. Both are at the smallest size at which requests collide: two channels, two table entries and two tiles. A range is tile 0, tile 1 or both, and each channel holds one line of each tile.

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it on 4 threads. The make target fails if a model reports an error, leaves a cover property unmet or runs past 300 s. The target is not part of CI.

Message model
-------------

Each host channel sends READ, WRITE, ENTER, FLUSH_DONE and EXIT requests. The lock check of an access happens when the request is sent. A checked access enters its partition's host queue and is recorded in its channel's response order, and a refused one is recorded there with status LOCKED. A partition serves its host queue in order. FLUSH_DONE marks the queued accesses, on every channel, whose tile lies in its range, and DRAINING ends once none of them is left in a host queue. A READ is issued to DRAM, held while its line is in the write FIFO. A WRITE enters the write FIFO and is answered there. The write FIFO issues its lines to DRAM in order. The walker converts the ranges in its queue one at a time. It reads each line of a tile into the tile's buffer slot, starting a tile only after the tile before it has been read, then writes every line of the tile back through the write FIFO, and finishes the range when every write has been issued. A core reset can occur in any state.

Data is abstract. A line holds a version number (0 to 2), which every host write raises by one, and a layout bit. The walker writes a line back with its version unchanged and its layout flipped, which stands for the transform and its inverse.

A partition answer that does not fit the oldest open request of its channel is an error, and so is a walker write that the walker did not expect. The checks are:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - a DRAM line never takes an older version than it holds, and a line in the write FIFO or in DRAM holds at least the last version answered OK. When a range becomes VERTICAL, each of its lines is in plane layout and at least the last version answered OK. When it is freed, each line is back in line layout
   * - data
     - a READ answered OK returns line layout and exactly the version of the last WRITE to that line that passed its check before it
   * - ownership
     - no host READ reaches DRAM in CONVERTING, VERTICAL or RESTORING. No host WRITE reaches DRAM in VERTICAL or RESTORING, or in CONVERTING after the walker has read its line. The walker reads a line only in the layout that the conversion expects, and never while a host write to the line is queued. The walker works only on ranges in CONVERTING or RESTORING
   * - order
     - partition answers fill the response order of their channel in acceptance order, and responses leave a channel in request order
   * - deadlock
     - every run ends in a quiet state. No request is waiting, the walker queue is empty and no entry is DRAINING, CONVERTING or RESTORING. A host that holds its responses may keep its own requests waiting, and a range may stay DRAINING only while such a host keeps a marked access to that range queued

Each host has a budget of requests (4 accesses and 4 commands in all, at most 2 unanswered per channel), and there are at most 2 core resets. Every run of the model is therefore finite, so "some path from every state finishes every conversion and answers every request" holds exactly when every run ends in a quiet state. The model checks this with rumur's stuck-state detection, and only a quiet state may end a run. A rule stops further resets at any point, so that every reachable state is also checked to finish without a reset. Rumur's ``liveness`` property checks the same thing, but it had not finished after 120 s at a smaller size.

In the configuration ``message_hold`` one host can stop taking responses at any point, for the rest of the run. Its partition then serves none of its READs, as none can reserve a line of the read return buffer, while its WRITEs, the walker and the other channel go on. The stuck-state check then shows that such a host holds up only its own requests and the drain of a range to which it keeps an access queued. This configuration has 3 accesses and no core reset.

Pipeline model
--------------

Every rule firing is one core cycle. In each cycle each host channel can offer a READ or WRITE to either tile, an ENTER of either range, or a FLUSH_DONE of either entry. Each partition either stalls or issues, and its write FIFO either issues its head line or does not.

.. list-table::
   :header-rows: 1

   * - unit
     - behaviour in the model
   * - stage 1
     - matches the tile of an access against the ranges of the entries valid in this cycle, again in every cycle that it waits
   * - stage 2
     - an access reads the states of its matched entries and leaves in the same cycle, to the host queue or as LOCKED. A command waits here until the arbiter takes it
   * - command arbiter
     - one command a cycle, a command that has waited first, otherwise channel order. ENTER checks overlap and free entries against the table of that cycle
   * - drain counters
     - FLUSH_DONE loads, for each channel, the accesses in the host queue plus any access that ends its check in the same cycle. In the next cycle each counter is cut back to the position of the youngest access in the host queue whose tile lies in the range, or to zero if there is none. The served pulse of a partition reaches the counters one cycle after the serve. DRAINING becomes CONVERTING in the cycle after every counter of the entry is zero
   * - host queue
     - 2 entries, served in order. A WRITE is served when it enters the write FIFO
   * - write FIFO
     - 1 entry. A READ, host or walker, is held while its line is in the FIFO at the start of the cycle
   * - walker
     - takes ranges in the order they become CONVERTING (entry order within a cycle). It reads a range tile by tile, before any host request of the partition in that cycle. The range becomes VERTICAL one cycle after its last read

Bookkeeping bits mark each access whose check ended in or before the cycle that FLUSH_DONE was taken, and each entry from the cycle after its FLUSH_DONE. A marked access whose tile lies in the entry's range is one that the walker would meet. The checks are:

- An access that ends its check in a cycle after FLUSH_DONE of a valid entry covering its tile is refused.
- DRAINING never ends while a marked access to its range is still in a host queue.
- A drain with no marked access to its range left in a host queue ends within two cycles, so an access outside the range never holds it.
- Ranges whose drains end in one cycle queue for the walker in entry order.
- No host access reaches DRAM in a state that the message model forbids, and the walker never reads a line with a host write queued.
- A cover property: some range becomes CONVERTING or VERTICAL while a marked access outside it is still in a host queue.

A partition that stalls stands for a host that holds its responses, since every stall is a free choice of the model.

The model runs in two configurations. With 2 accesses and 3 commands, FLUSH_DONE meets an access on the other channel in the same cycle, one cycle later and behind a queued access. With 1 access and 4 commands (``pipeline_order``), two ranges drain and queue for the walker.

Results
-------

The figures come from a run of ``model/protocol/run.sh`` on 4 threads in run 37, on the repaired RTL of commit 45df850 and its models.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ``message``
     - 4 accesses, 4 commands, 2 core resets
     - 6,835,905
     - 87 s
     - pass
   * - ``message_hold``
     - 3 accesses, 4 commands, one host holding its responses
     - 6,394,379
     - 59 s
     - pass
   * - ``pipeline``
     - 2 accesses, 3 commands
     - 923,512
     - 147 s
     - pass
   * - ``pipeline_order``
     - 1 access, 4 commands
     - 346,171
     - 56 s
     - pass

The cover property is met 26,720 times in ``pipeline`` and 10,040 times in ``pipeline_order``. With one core reset, 3 accesses and 4 commands, ``message_hold`` reaches 23.0 million states in 206 s, which leaves too little margin under the limit, so it runs without core resets. Core resets are covered by ``message``.

Each check was shown to fail once on a faulty copy of a model, kept outside the repository. The drain rule in which FLUSH_DONE waits for every access checked by its cycle, in its range or not, is listed as a fault. The state count at an error depends on the timing of the threads.

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - reported
   * - access allowed while DRAINING
     - ``message``
     - host read reaches dram of a locked range (3,046 states)
   * - write FIFO cleared by a core reset, as in the Resets section
     - ``message``
     - invariant "answered write kept" (322 states)
   * - drain waits for every access checked by FLUSH_DONE
     - ``message_hold``
     - deadlock (505,405 states)
   * - access allowed while DRAINING
     - ``pipeline``
     - access checked after FLUSH_DONE was allowed (465,985 states)
   * - FLUSH_DONE counts the host queue only, not an access ending its check in the same cycle
     - ``pipeline``
     - DRAINING ends before an access checked by FLUSH_DONE was served (258,872 states)
   * - counter cut back to the oldest access in the range instead of the youngest
     - ``pipeline``
     - DRAINING ends before an access checked by FLUSH_DONE was served (207,458 states)
   * - counter cut back to one short of the youngest access in the range
     - ``pipeline``
     - DRAINING ends before an access checked by FLUSH_DONE was served (406,520 states)
   * - drain waits for every access checked by FLUSH_DONE
     - ``pipeline``
     - DRAINING waits for an access outside its range (397,822 states)
   * - drain waits for every access checked by FLUSH_DONE, and the check above removed
     - ``pipeline``
     - cover "range converts with an earlier access outside it still queued" not hit (876,386 states)
   * - drains that end in one cycle queue in reverse entry order
     - ``pipeline_order``
     - invariant "drains that end in one cycle queue in entry order" (85,893 states)

Findings
--------

An answered write is lost by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Host protocol section answers a WRITE when its line enters the write FIFO. The Resets section clears the FIFOs on a core reset, and write launch finishes only the burst it has started. In the trace, channel 1 writes line 0 of its channel, the partition puts the line into the write FIFO and answers OK, and the host takes the response. Then a core reset clears the write FIFO. The DRAM line keeps its old data, and the host does not repeat the write, because it was answered. The same loss happens to a flush write while its range is DRAINING (the range then converts the old data), and to a drained write while its range is CONVERTING.

The models adopt this rule: at the synchronized assertion of the core reset, write launch issues every line left in the write FIFO, host and walker lines alike, before the traffic state is cleared. The walker still rewrites an interrupted tile from its slot, which writes the same data again. The clear can then come up to 8 cycles per FIFO entry later than the 12 cycles now given (128 cycles at 16 entries). The minimum length of ``core_rst_n`` must grow by that amount, to 192 cycles at 16 entries. An alternative is to answer a WRITE only when its command is issued. That alternative is not modelled. It would need the partition to put its answers back into acceptance order, because a later READ to another line can be issued first.

Bench test: fill the write FIFO of one channel with writes, take the OK response of the last one, and assert ``core_rst_n`` for the minimum length before that line leaves the FIFO. After the release, read every written line and compare. Repeat with the range of the last line DRAINING, then send FLUSH_DONE again and check the converted image.

Conversions can leave FLUSH_DONE order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ranges queue for the walker in the order in which their drains end, as the Interface chapter states (section Requests that meet), and that order can differ from the order of FLUSH_DONE. A drain waits only for accesses to its own range, so a range can convert before one whose FLUSH_DONE came first. A check of FLUSH_DONE order, added to a copy of ``pipeline_order``, fails on this trace. A READ of tile 1 waits in the host queue of channel 1. FLUSH_DONE of entry 1 (tile 1) is taken, and FLUSH_DONE of entry 0 (tile 0) in the next cycle. The counters of entry 0 are cut back to zero one cycle later, and entry 0 becomes CONVERTING two cycles after its FLUSH_DONE, while entry 1 stays DRAINING for as long as partition 1 stalls. Two drains whose FLUSH_DONEs are taken in different cycles can also end in one cycle, and the lower entry then queues first. The pipeline model therefore checks the order of entries whose drains end in one cycle, and not the order of FLUSH_DONE.

Bench test: the sequence above, with the walker's current entry read from the top ring segment, once with the READ held and once with it served in the cycle of the first FLUSH_DONE. The test accepts the order of drain ends.

Decisions
---------

The specification is silent or ambiguous on the following points, and the models take these rules. They should be added to the Interface chapter.

.. list-table::
   :header-rows: 1

   * - point
     - rule taken
   * - where an access waits when the host queue is full
     - in stage 1, whose match is recomputed every cycle. An access enters stage 2 only when the host queue will have room for it, so its match is never more than one cycle old. An access that waited in stage 2 with an old match could pass after an ENTER and FLUSH_DONE of its range
   * - ENTER checks
     - overlap, free entries and the lowest free entry are taken from the table in the cycle the arbiter takes the ENTER, not from stage 1
   * - drain count at FLUSH_DONE
     - accesses checked and not yet counted as served, plus each access that ends its check in the same cycle on any channel. In the next cycle each channel's count is cut back to the youngest of these accesses whose tile lies in the range, and a channel without one counts as drained. A served pulse that is still on its way counts as unserved
   * - a waiting command
     - holds its channel's stage 1. There is no bypass around stage 2
   * - read hold
     - compares against the lines in the write FIFO at the start of the cycle. A line that enters the FIFO in a cycle holds reads from the next cycle
   * - answered
     - a request is answered when the host has taken its whole response. A READ whose response a reset cuts off is repeated
   * - core reset in the walker
     - a tile with some but not all of its lines read is read again whole. A tile whose write-back has started is written again whole from its slot

Limits of the models
--------------------

The models cover two channels, two entries and two tiles, with one line per channel in each tile, and no more requests than their budgets. The message model has a host queue and a write FIFO of 2 lines and at most 2 unanswered requests per channel. The pipeline model has a host queue of 2 and a write FIFO of 1. Data is a version number and a layout bit. The transform, SEC-DED, poisoned columns and the read return buffer are not modelled. ENTER offers only aligned, non-empty ranges inside the quadrant. INVALID for a bad range is not modelled, and FULL cannot occur, because with both entries valid every ENTER overlaps one of them.

The message model has no time. The walker's priority, the 256-cycle host rule, the 8-cycle command spacing and tRL are replaced by a free choice of the next event, which includes every order they allow. The host takes each response as soon as it heads its channel's order (``rsp_ready`` held high), except in ``message_hold``, where one host stops taking responses for good. A response waiting behind an unanswered request can still be dropped by a reset. A host that holds its responses for a while and then takes them again is left to the bench.

The pipeline model has no core reset, no EXIT or RESTORING, no responses and no walker write-back. These are covered by the message model at message level only. It has no deadlock check, because idle cycles repeat states, and rumur's liveness check was too slow at this size. ``por_rst_n`` and the register ring are in neither model.
