Verification
============

The top-level testbench ``dte_tb`` checks ``dte`` at its ports only, against a reference model written from the Interface chapter. The design stands once, as ``dut``, with its parameters as written. The bench makes no reference into ``dut``, uses no DPI and writes no files. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, after a ``CHECKS`` line that names the checks the run made and how often, and the review findings it covers.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - unit
     - contents
   * - ``model/dte_ref_pkg.sv``
     - ``dte_ref_pkg``
     - entry map and its inverse, SEC-DED (72,64) encode and decode with the poison pattern, beat layout on the lanes, host flit formats, and the range-lock table with the status of every operation
   * - ``views/dte_strobe_trim/dte_strobe_trim.sv``
     - ``dte_strobe_trim``
     - behavioural model of the strobe trim cell
   * - ``tb/dte_tb_pkg.sv``
     - ``dte_tb_pkg``
     - state shared by the bench: core-die memories, expected image, host requests and results, injected faults, the ring configuration, and the checks of the scoreboard
   * - ``tb/dte_tb_core_die.sv``
     - ``dte_tb_core_die``
     - one core die per channel
   * - ``tb/dte_tb_host.sv``
     - ``dte_tb_host``
     - the four host channels and the bench's copy of the lock table
   * - ``tb/dte_tb.sv``
     - ``dte_tb``
     - clocks and resets, the ring driver, conversion checks and the tests

``core_clk`` takes its period from the plusarg ``+period_ns``. The bench samples the block's outputs 50 ps before each rising ``core_clk`` edge and drives its inputs 100 ps after it, so the bench works unchanged on a netlist without delays. ``ring_clk`` runs at 10 ns and ``scan_clk`` at 5 ns. ``scan_mode`` is 0 except in two cases of the resets run, and ``scan_en`` and ``scan_in`` are 0 except in the second. In the first, ``scan_mode`` rises during a power-on reset while ``scan_clk`` is stopped. ``scan_clk`` then gives two pulses, and every ``ch<c>_wr_clk`` must follow it inverted and no longer follow ``core_clk``. Two pulses are the most the read lanes allow, because the strobe roots follow ``scan_clk`` too, and a third edge would bring a beat that no READ asked for to the core side. The second is the shift mode. With every reset released and no traffic, ``core_clk`` and ``ring_clk`` stop low, and the strobes must then be low. ``scan_mode`` and ``scan_en`` rise, ``scan_clk`` gives 512 pulses at 200 MHz with random ``scan_in``, and ``scan_mode`` and ``scan_en`` fall again, each change at least 1 ns from a clock edge. A power-on reset follows 1 ns later, and the clocks run again 1 ns into it. The dies and the hosts do not judge the ports from just before ``scan_mode`` rises until the fourth ``core_clk`` edge of that reset, because the block's flops take ``scan_clk`` in the shift mode and their state shows at the ports until the reset has passed its synchronizer. Random choices come from the bench's own generator, seeded by ``+seed``, so a run repeats exactly in one simulator. It does not repeat across simulators, which order some events of one time step differently: run ``random`` with seed 11 on the partition's sign-off netlist took 16,009 cycles in the four-state simulator and 15,818 in Verilator, with no error in either.

Models
------

Core dies
~~~~~~~~~

Each die holds a sparse memory of 72-bit beats. A beat that was never written holds a word derived from the seed and its address, with clean check bits. Commands are taken from ``ca`` on each rising edge of ``wr_clk[0]`` after the first ``core_clk`` edge, and executed in bus order. The edge at time 0 is ignored, since a random start state can show on ``ca`` until the first core edge takes the reset. A READ returns the line's 8 beats on all four lanes, beat ``i`` with its raw strobe rising ``tRL + i`` cycles after the command plus the channel's strobe phase (``tRL`` is the ring's ``trl`` taken to the nearest of 8 and 16), and the data changes with the raw strobe. The raw strobe of lane ``l`` passes one ``dte_strobe_trim``, coded from ``ch<c>_rd_trim``, to ``ch<c>_rd_dqs[l]``. A WRITE's beats are sampled per lane on the rising edge of ``wr_clk[l]`` in the 8 cycles after the command. The die also checks that each lane's data, and ``ca`` with lane 0, holds from the rise of the lane's forwarded clock to its next fall, so that it changes only with the fall, as the constraints' multicycle paths on these ports assume. The lanes leave from the block's own launch flops (``dte_lane_launch``), and ``make check-lane-assertion-fails`` shows this check failing when those flops take the falling edge. A READ sees every WRITE issued before it, including beats still on their way, and no WRITE issued after it.

A die fails the run when two READs or two WRITEs are fewer than 8 cycles apart, a lane misses a beat of a WRITE, a written beat carries check bits that are neither its own nor the poison pattern, ``ca`` holds command 3 or is unknown outside a reset, or a lane's trim code changes less than ``trl + 12`` cycles after a READ command at the pins.

A core reset is asserted in the block on the third ``core_clk`` edge after ``core_rst_n`` falls. The sequencer issues no READ after that edge, and a READ that it issues on that edge reaches ``ca`` on the next edge through the top's launch flops, while write launch still issues the lines of the write FIFO. A die therefore fails the run on a READ launched later than the edge after the assertion, on a WRITE launched more than 64 cycles after the assertion, or on a ninth WRITE in one reset (8 lines of 8 cycles, after the burst in progress). It counts each READ launched on the edge after the assertion, so that a run can show that it reached that case. A power-on reset stops both commands at once, and a command more than 5 cycles after ``por_rst_n`` falls fails the run. A test can flip one or two bits of a chosen beat of a chosen line as it is returned. Every returned beat that decodes as corrected or uncorrectable is logged with its time for the error counters.

Strobe trim cell
~~~~~~~~~~~~~~~~

The model delays ``strobe_in`` by ``124 + 20 * code`` ps. Its output always follows the tap that the current code selects, so a code change under a pulse splits the pulse the way the cell does.

Hosts
~~~~~

Each host sends headers and data flits in request order, with gaps and ``rsp_ready`` back-pressure where a run asks for them, and can fill the header bits that the Interface chapter leaves unnamed with random values. The monitor checks the operation, tag and order of every response, the status against the bench's lock table, the allocated entry of an ENTER, and for a READ the eight words and the trailer against the expected image and any injected fault. Each response is judged when its header arrives, from the image at that moment, since responses leave in request order.

At a core or power-on reset the host withdraws valid, drops partial requests and responses, and after release repeats every READ and WRITE that was not answered, header first. From the third ``core_clk`` edge after a reset falls until the third edge after it rises, every ``host<c>_req_ready`` and ``host<c>_rsp_valid`` must be low.

A core reset keeps every answered write, so the host repeats none of them. At the release it compares each line that it wrote and had answered before the reset with the dies, and fails the run if the line is not there. Lines inside a CONVERTING, VERTICAL or RESTORING range, and lines with a later WRITE still unanswered, are left to the final image check.

A command (ENTER, FLUSH_DONE or EXIT) whose response the reset cut off may have been taken. The host waits one status age after the release, captures the table states over the ring, and then either counts the command as taken with status OK or sends it again. The same capture settles every entry that the bench's table had in DRAINING, which is PENDING again unless its drain ended before the reset.

A power-on reset clears the write FIFO without a drain and clears the table, so after it the host sends its commands again at once and also repeats every WRITE answered in the 600 cycles before the reset.

The bench's lock table takes READ and WRITE at the cycle their header is accepted, and ENTER, FLUSH_DONE and EXIT one a cycle in channel order. An access to a PENDING range that is still unanswered when FLUSH_DONE is accepted, or one accepted before that FLUSH_DONE is answered, may be OK or LOCKED, since the ports do not show when its check ends. The image then follows the answer, so a write answered OK must appear in the converted range. The lock run forms its races on idle ports and holds the design to the exact rule: an access whose header is accepted in the cycle of FLUSH_DONE is OK, one accepted a cycle later is LOCKED.

The bench's table ends a drain once every READ and WRITE with status OK to a line of the range, accepted in or before the cycle of FLUSH_DONE or possibly racing it, has been answered. Accesses to other lines do not hold a drain. The block ends the drain when its partition serves the last of these accesses, which can be before the answer, and the table-state check accepts CONVERTING or VERTICAL on the ring for an entry that the bench has in DRAINING.

Ranges queue for the walker in the order in which their drains end, and the ports do not show that order. The bench therefore checks that ranges convert one at a time, and checks the order itself only in the lock run, where two drains are made to end in one cycle.

At the end of every run, each host READ answered OK is held to the worst host wait of the Interface chapter. It must appear on ``ca`` within 256 + 8 cycles of reaching the head of its partition's host queue. The bench takes the head as the latest of 8 cycles after acceptance (the uncontended delay from acceptance to ``ca``), 2 cycles after the command of an earlier READ on the channel, one cycle after the answer of an earlier WRITE or command that was still open at acceptance, and one cycle after a WRITE command of its own line. All four are given as the time at which the READ would reach ``ca`` if it were issued at once, so the wait of an uncontended READ is 0. A READ accepted behind three unanswered reads may lack its line of the read return buffer and is left out, as is every READ behind a request that was never answered.

In the latency run and in the trim case of the ring run, the host also holds every read to a floor. Each lane's write pointer passes two synchronizer stages, and the lane alignment, decode, partition, top and host output registers follow (read latency table of the Specification chapter). The first data flit of a read must therefore launch no earlier than the seventh ``core_clk`` edge after the latest of the four lanes' beat 0 strobe edges at the pins. A flit launched earlier was built from a lane whose pointer had not been synchronized.

Ring driver
~~~~~~~~~~~

The driver changes ``ring_capture``, ``ring_shift``, ``ring_update`` and ``ring_si`` on falling ``ring_clk`` edges and reads ``ring_so`` there. An access is a capture, 292 shifts and, for a write, an update, about 2.9 us. The bench always shifts in its own configuration, so a read leaves the update registers unchanged. Each capture is checked against the bench: ``trl`` and the trim codes equal the update registers (16 after a ring or power-on reset), each error counter lies between the faults that are older than the status age (60 ns plus 16 cycles for decode) and all faults up to the capture, the table states agree with the bench's table or with one of its two previous states within the status age, and the walker fields name a converting entry with no more tiles to go than it has. The walker fields may show 0 tiles for the last range converted, but a capture fails if they show 0 tiles for an entry in DRAINING, CONVERTING or RESTORING whose range still has lines not written since its FLUSH_DONE or EXIT, while another entry in CONVERTING, VERTICAL or RESTORING has had one of its tiles written on all four channels after both commands were sent and 60 ns or more before the capture.

Scoreboard
~~~~~~~~~~

The expected image holds every word of the quadrant by global line, with a poison flag. Host writes change it when they are answered OK. A conversion is judged once every line of its range has been written since its FLUSH_DONE or EXIT and the ring shows the entry VERTICAL or free after the status age. The reference transform is then applied to the image, with uncorrectable words taken as read and their columns poisoned, and every word of the range is compared with the dies, check bits included. At the end of every run the whole image and every written beat are compared once more.

Figures
~~~~~~~

``FIGURE cycles_per_tile`` is the time between the first walker WRITE of the tile a quarter into the range and of the tile three quarters into it, divided by the tiles between them, at the slowest channel. ``FIGURE read_latency_cycles`` is the largest time, over the latency run's reads, from the first beat's strobe edge at ``ch<c>_rd_dqs[0]`` to the ``core_clk`` edge that launches the first data flit on the host port.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review findings
     - resets
   * - ``+test=workload``
     - entry and exit of 64 tiles at ``tRL`` 16 with no host traffic, figure ``cycles_per_tile`` from the slower of the two, round trip to the first contents; then eight ranges of 16 tiles entered and exited with every strobe at phases of 111 ps to 888 ps, at ``tRL`` 16 and again at ``tRL`` 8, each entry and each exit failing the run above 16 cycles per tile (the ring confirms the end of each conversion at ``tRL`` 16 only, since a capture takes 2.9 us); the activity run for power
     - R1, R2, LR8
     - power-on
   * - ``+test=latency``
     - 24 uncontended reads, the first at a strobe phase that puts the strobe edge at the pins 20 ps after a core edge, two more phases, each held to the latency floor; figure ``read_latency_cycles``
     - R13
     - power-on
   * - ``+test=roundtrip +seed=3``
     - 16 random tiles, 16 walking-bit tiles and one walking-zero tile through entry and exit; each walking bit found where the map puts it; every word compared with the original
     - R1
     - power-on
   * - ``+test=lock +seed=4``
     - ENTER refusals in their order of checks (unaligned base, unaligned size, empty, beyond 2 GiB, overlap, full), the last tile of the quadrant, unknown operations, four ENTERs in one cycle, FLUSH_DONE of one entry on two channels in one cycle, four FLUSH_DONEs in one cycle, ranges converted one at a time, WRITE and READ in the cycle of FLUSH_DONE and one cycle later, a flush write behind a backlog, accesses refused in DRAINING, CONVERTING, VERTICAL and RESTORING, FLUSH_DONE and EXIT refused, walker fields on the ring during a conversion, two drains that end in one cycle, and a hand-over sweep of the walker fields. For the drains, hosts 1 and 2 hold their responses with three reads issued each, and the fourth READ of host 1 lies in the lower range and that of host 2 in the higher one. FLUSH_DONE of the higher entry is taken a cycle before that of the lower one. For 200 cycles after both FLUSH_DONEs, neither READ may reach ``ca`` and neither range may be written. The hosts then let go in one cycle, the two READs must reach ``ca`` in one cycle, and the lower entry must convert first. For the sweep, a VERTICAL range of 2 tiles is exited right after a range of 3 tiles is flushed, in 34 rounds that step one cycle at a time over the 30 ns refresh of the status, and a capture 40 cycles after the flushed range's last WRITE in each round must show the flushed entry with at most 3 tiles to go or the exiting one with 1 or 2
     - R3, M2
     - power-on
   * - ``+test=hosttraffic +seed=5``
     - a read trickle on all hosts and a write burst during a 48-tile entry, the worst wait at the head of a queue against 256 + 8 cycles and 16 of pipeline; host 1 holds ``rsp_ready`` low with six reads outstanding while a 32-tile entry and the other hosts complete; host 0 holds ``rsp_ready`` low before the FLUSH_DONE of a 40-tile range, with three reads issued and the fourth, accepted before the ENTER of the range, waiting for a line of the read return buffer. With 4 and with 10 reads outside the range, the range must show CONVERTING or VERTICAL on a capture 100 cycles after FLUSH_DONE is answered and be written within 2,760 cycles (64 a tile and 200) while host 0 still holds. With the fourth READ inside the range, the range must still show DRAINING, unwritten, 840 cycles after FLUSH_DONE, and convert once host 0 lets go, the READ returning the words from before the conversion
     - R4, R5, S6
     - power-on
   * - ``+test=errors +seed=6``
     - single flips in every lane and check bit, two flips in beat 7 and in beat 0 of host reads, three flips whose syndrome is above 71, 288 corrected words on channel 0 and 288 uncorrectable words on channel 1, an uncorrectable and a corrected word on walker reads at entry and at exit, host reads of poisoned words, error counters by capture 60 ns plus decode after the last fault and after a core reset
     - R6, R12
     - power-on, core
   * - ``+test=core_reset +seed=7``
     - core resets early, mid-way and late in an entry, with a range VERTICAL and a READ in the first cycle after release (LOCKED), twice in an exit, while DRAINING (the repeated flush write and FLUSH_DONE convert), in a write transfer and in a read response, with three host reads queued on each idle channel at four offsets from the first READ, with host writes waiting for write FIFO space during an entry, with answered host writes behind walker lines in the write FIFO and host reads still queued behind the walker, and in ENTER, FLUSH_DONE and EXIT at two offsets from their acceptance, with edges 1, 20, 150 and 300 ps before and after a core edge; two spaced host reads on channel 3 with the reset 0 to 9 cycles after the first READ on ``ca``, which must put one READ on ``ca`` on the edge after the synchronized assertion and none later
     - R7, S1, S3, S4, M1, C1, LR3
     - core, each walker state
   * - ``+test=ring +seed=8``
     - trained ``trl`` and trims, a ring reset under traffic (traffic and ``rd_trim`` unchanged), a trim update while reads stream, a trim update with one READ placed 0 to 22 cycles after the update's last shift, of which at least one must hold the new code back (the code then changes ``trl + 13`` cycles after the READ on ``ca``), a ring reset and then a core reset during an entry (trims survive, the conversion is correct), ``trl`` of 24 and 3 (taken as 16 and 8), and trims of 0 on lanes 0 to 2 and 31 on lane 3 of channel 2 at eight strobe phases, with the latency floor
     - R8, R12, S2, LR3
     - ring, core
   * - ``+test=resets +seed=9``
     - power-on at its minimum length, core, ring and power-on resets alone and all together under traffic, each with an access in the first cycle after it, core resets swept across a ring update and across a read return, ring resets across the status handshake with a capture one status age after each, ``scan_mode`` raised in a power-on reset with two ``scan_clk`` pulses on the write clocks, then a write and a read on every channel; the shift mode after traffic (section Structure), then a write and two reads on every channel and a ring capture
     - R7, R8, R12
     - all, alone and together
   * - ``+test=ordering +seed=10``
     - 24 writes, then write and read pairs of one line, behind a backlog during a conversion, with back-pressure and gaps on every host; write and read pairs without a conversion
     - R4, R5, S5
     - power-on
   * - ``+test=random +seed=11``, ``+seed=12``
     - random reads and writes on all hosts with random back-pressure, gaps and unnamed header bits, faults on host reads, two random ranges entered and exited under traffic
     - R3, R6
     - power-on

R9 to R11 are physical and have no bench run. Every run holds ``por_rst_n`` low for its minimum length from the start. Core resets last 96 cycles and power-on resets 96 cycles, which also covers 4 ring cycles, the minimum lengths at a write FIFO depth of 8. ``scripts/run_bench.sh`` builds the bench with Verilator and runs the list above, and runs it in the four-state simulator as well, whose command line tools/ gives. ``BENCH_OUT`` sets its output folder (``build/bench`` by default).

The figures below come from ``scripts/run_bench.sh`` in Verilator in run 37, on the repaired RTL and testbench of commit 45df850. All twelve runs passed, in 25 s together, and each run stays far inside its limit of 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - wall time
   * - ``+test=workload``
     - 77,385
     - 2 s
   * - ``+test=latency``
     - 1,208
     - 1 s
   * - ``+test=roundtrip +seed=3``
     - 8,503
     - 0 s
   * - ``+test=lock +seed=4``
     - 171,703
     - 6 s
   * - ``+test=hosttraffic +seed=5``
     - 40,220
     - 1 s
   * - ``+test=errors +seed=6``
     - 21,871
     - 1 s
   * - ``+test=core_reset +seed=7``
     - 77,147
     - 4 s
   * - ``+test=ring +seed=8``
     - 72,860
     - 3 s
   * - ``+test=resets +seed=9``
     - 61,920
     - 4 s
   * - ``+test=ordering +seed=10``
     - 8,293
     - 0 s
   * - ``+test=random +seed=11``
     - 15,346
     - 2 s
   * - ``+test=random +seed=12``
     - 16,189
     - 1 s

In the same runs, ``cycles_per_tile`` was 16.00, and every entry and exit of the workload run's phase sweep ran at 16.00 cycles per tile at both values of ``tRL``. The host traffic run's ranges converted under a host holding reads outside them were written 2,512.6 cycles after FLUSH_DONE was answered, against the bound of 2,760. The lock run's hand-over sweep read the exiting entry with 2 tiles to go in 13 rounds, and the flushed entry with 2, 1 and 0 tiles to go in 4, 16 and 1 rounds.

Changes for the launch stage at the top
---------------------------------------

The write lanes' launch flops moved from the partition to the top, where ``dte_lane_launch`` takes the partition's registered ``wr_dq`` and ``ca`` one cycle later and drives the forwarded clocks. Every command and write beat therefore reaches the pins one cycle later than before, and the partition has no ``wr_clk`` outputs. The bench was changed as follows, with no check relaxed beyond the cycle that the Interface chapter now gives.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The core die accepts the last READ of a core reset on the edge after the synchronized assertion, and fails one on any later edge (``check_command_in_reset``).
     - The Interface chapter (section Resets) moves the last READ to that edge. Before the change the ``core_reset`` run failed 7 times on READs on ``ca`` 1.5 cycles after the assertion.
   * - The host-wait check takes the head of a host queue 8 cycles after acceptance, not 7, and one cycle after the answer of an earlier request.
     - These two terms count from times at the host port, and the READ reaches ``ca`` one cycle later. Without the change an uncontended READ showed a wait of 1 cycle in the latency run, which tightens the bound of 256 + 8 by a cycle that the Interface chapter does not take.
   * - New directed case in ``core_reset``: a READ issued on the synchronized assertion edge.
     - Review finding LR3. The run fails unless one READ is seen on ``ca`` on the edge after the assertion.
   * - New directed case in ``ring``: a trim update right after a READ.
     - Review finding LR3. The trim idle count now runs from the READ on ``ca``. The run fails unless one new code is held back by the READ. The code changes ``trl + 13`` cycles after the READ on ``ca``, one cycle inside the ``trl + 12`` that the die checks. With the sequencer's old count it would change after exactly ``trl + 12``, which the die's 20 ps tolerance would still let pass.
   * - ``workload`` adds eight entries of 16 tiles at strobe phases swept over the period, each held to 16 cycles per tile.
     - Review finding LR8. The read round trip grew by a cycle against the four lines of the read return buffer.
   * - The partition's sign-off bench lists ``dte_lane_launch`` and ``dte_clock_forward`` among the rest of the RTL.
     - The partition is tested where it stands in the top, which now instantiates them. Without them the partition's bench does not build.
   * - The unit smoke bench of the partition (``tests/unit/channel``) models the top's launch flop ahead of its core die. The top's smoke stub drops ``wr_clk``, and its file list gains the launch stage, the forwarded clock and the clock gate.
     - The partition's ``wr_dq`` and ``ca`` are one cycle ahead of the pins, and it has no forwarded clocks. The top's smoke bench had also lacked the clock gate since the scan clock rebuild and did not build. Neither smoke bench is part of the sign-off runs.
   * - ``check-lane-assertion-fails`` moves the flops of ``dte_lane_launch`` to the falling edge instead of those of ``dte_write_launch``.
     - Review finding LR7. The top's flops re-register the lanes on the rising edge. With the partition's flops on the falling edge the bench failed only on data (the image check), and the failure case failed for another reason than the lane check.

With these changes all twelve runs pass in Verilator (``scripts/run_bench.sh``, 23 s for the twelve runs) and in the four-state simulator (``SIMULATOR`` as in tools/, ``scripts/run_bench.sh simulator``), and ``signoff run signoff/dte.toml --only design,bench`` and ``signoff run signoff/dte_channel.toml --only design,bench`` pass with ``bench_cycles_per_tile`` 16 and ``bench_read_latency_cycles`` 6.98. Every entry of the phase sweep runs at 16.00 cycles per tile. ``make measure-round-trip`` gives the read round trip of the Specification chapter (section Throughput), and ``make check-round-trip-fails`` shows its 32-cycle line budget failing when set to 30. ``make xcheck`` passes and ``make check-xcheck-fails`` finds its forced unknown, with the launch flops, which have no reset, known from the fourth ``core_clk`` edge. The gate-level runs, the scan shift runs and the equivalence of the placed and routed netlists were not run on this change, because they need layouts of the changed RTL, which were not built. ``make equiv-synth`` proves the partition's synthesized netlist equal to its RTL, and ``make check-equiv-fails`` fails on its damaged copy, as it must. The top has no equivalence target of its own that needs only a synthesized netlist.

Coverage
--------

The coverage check of the sign-off command merges the line and branch coverage of all twelve runs on the RTL, and counts each module once over its instances. The partition is measured where it stands in the top-level bench, as ``dut.u_channel0``. Constant functions and code that parameters switch off (10 points at each level) are not counted. The figures below were taken with ``signoff run signoff/dte_channel.toml --only coverage`` and ``signoff run signoff/dte.toml --only coverage`` on the RTL with the write lanes launched at the top, and for the top again with a copy of its configuration that leaves out its exclusion file (``signoff/dte.coverage.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - without exclusions
   * - partition ``dte_channel``
     - 100 % (583 of 583)
     - 100 % (314 of 314)
     - the same, since nothing is excluded
   * - top ``dte``
     - 100 % (1212 of 1212)
     - 100 % (556 of 556)
     - lines 99.84 % (1212 of 1214), branches 99.82 % (557 of 558)

The bar is 90 % of lines and of branches at each level. The ``scan_clk`` arm of ``dte_clock_mux`` is reached only by the two ``scan_mode`` cases of the resets run.

.. list-table::
   :header-rows: 1

   * - module
     - excluded
     - reason
   * - ``dte_host_port``
     - ``end else if (grant)`` and the ``s2_granted`` set under it (lines and branch, 2 points)
     - Reached only when the top's and a partition's synchronizers of ``core_rst_n`` take one of its edges a cycle apart. The wires from the port to each are bounded only by a maximum delay, so this can happen without metastability, but RTL simulation drives both synchronizers from one net at one instant and never shows it. A READ or WRITE granted in that cycle finds ``req_host_ready`` already low and sets ``s2_granted``. The traffic clear of that reset then clears ``s2_granted``, the order queue and the lock table's passed and served counts. Otherwise a grant finds ``req_host_ready`` high, since a request is granted only while the port's response order queue (4 entries) has space, and every request in the partition's host queue (4 entries, the registered take included) holds an order entry until its response reaches the host output register.

Nothing else was left unreached at either level. Line and branch coverage says nothing of the terms of a condition, for which the mutants check below stands, and scan shift stays outside the bench (section Not checked).

Mutants
-------

Top level
~~~~~~~~~

On the repaired RTL and testbench of commit 45df850 the top's mutants check catches 28 of 30 mutants drawn over all modules and 19 of 20 in control logic (run 37, ``signoff run signoff/dte.toml --record``), and its three survivors are the first three rows below, the same as in the draw before. On the RTL with the write lanes launched at the top, ``signoff run signoff/dte.toml --only mutants`` catches 28 of 30 mutants drawn over all modules and 19 of 20 in control logic, and sets one aside by its rule (a clock gate's test enable stuck at 0). One drawn mutant lies in ``dte_lane_launch`` (``wr_dq[29]`` of channel 2 stuck at 1) and is caught by the round trip run. The three survivors of this draw are the first three rows below. The last two rows are survivors of the draw before the change, which this draw does not contain. Traces of every port were compared cycle by cycle between each survivor and the design, over all runs and over cases that hold back one channel's walker path at a time (``rsp_ready`` low on one host, 40 host writes on one channel during an entry and an exit, one channel's strobes about 1.4 ns ahead of the others). The signals of each mutated line were observed in a separate simulation.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - ``rtl/dte_reset_sync.sv:11``, ``u_channel2.u_por_sync``
     - ``stage1`` stuck at 1
     - Not shown at the ports. Partition 2 leaves a power-on reset one cycle early. Its outputs hold their idle values both in the reset and after it, and nothing reaches the partition in that cycle, because host requests wait for the top's own synchronizer, ring updates for the ring domain's, and strobes come only after READs.
   * - ``rtl/dte_walker_path.sv:95``, channel 2
     - ``in_count[0]`` inverted in ``in_count != 2'd2``
     - Not shown at the ports. ``in_entry`` changes only while both input line buffers are full, and ``tile_in_ready`` is then low, so no word is taken. The cases above filled both buffers for up to 600 cycles without a difference at any port.
   * - ``rtl/dte_walker_path.sv:198``, channel 1 (control)
     - ``skid_valid`` stuck at 1 in ``skid_valid || out_load``
     - Not shown at the ports. ``tile_out_data`` also loads in cycles without a new word, but ``tile_out_valid`` is low after each such load, and the next word reloads the register before valid rises, so the crossbar never takes the extra value.
   * - ``rtl/dte_read_lane.sv:54``, channel 2 lane 3 (earlier draw)
     - bit 3 of the synchronized write pointer inverted in ``not_empty``
     - Caught by the ring run. Lane 3 then never holds back the pop of a beat. With trims of 0, 0, 0 and 31 its strobe is 620 ps behind the others, so at some phases the first data flit leaves a cycle early, with the right data, and fails the latency floor. Wrong data cannot be produced, since that would need lane 3 more than two cycles late.
   * - ``rtl/dte_sequencer.sv:288``, channel 3 (earlier draw)
     - ``!quiesce`` stuck at 1 in ``host_ok``
     - Not shown at the ports. In every cycle of a quiesce with a host request at the head of the queue, the other term was already low (``read_slot`` for a READ, ``host_line_ready`` for a WRITE), so the term is redundant. The core reset run still resets with host reads queued on idle channels and with host writes waiting for write FIFO space, which checks the rule itself.

Partition
~~~~~~~~~

The partition's mutants check places each mutant in every copy of ``dte_channel`` and runs the top-level bench. On the repaired RTL and testbench of commit 45df850 it catches 27 of 30 mutants drawn over all modules and 17 of 20 in control logic (run 37, ``signoff run signoff/dte_channel.toml --record``). Its survivors are the last six rows below, and the write FIFO's host compare (first row) is caught, by the worst host wait of the core reset run. On the RTL with the write lanes launched at the top, ``signoff run signoff/dte_channel.toml --only mutants`` catches 26 of 30 mutants drawn over all modules and 17 of 20 in control logic, against bars of 26 and 14. Before the change it caught 28 and 18. The changed sequencer file gave a new draw of its mutants, and the mutant of the write FIFO's host compare, caught before, now survives (first row). Port traces of the earlier survivors were compared cycle by cycle with the design over all runs, and over cases that hold ``rsp_ready`` low on one host with five or six reads and writes outstanding. The two new survivors (last two rows) are answered from the RTL alone and have not been traced.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - ``rtl/dte_write_fifo.sv:119``
     - ``host_match[0]`` stuck at 1
     - Caught on the repaired RTL of commit 45df850 by the core reset run's worst host wait. On release 1.5 it was open, a miss of the bench. A host READ is then held while entry 0 of the write FIFO holds a line whose WRITE has not been issued, whatever its address. Before the change, a READ that had waited 256 cycles behind walker priority then let one more walker READ go first, and reached ``ca`` 266 and 276 cycles after it reached the head of its queue in the host traffic and ordering runs, against 256 + 8, so the runs failed. The same mutant on the RTL of the change gives 262 and 261 cycles, with either the old or the new head rule of the host-wait check, so the bench change did not hide it: the launch stage moved the expiries of the host reads against the walker's WRITE bursts. Host reads during the exits of the host traffic run were tried and gave 263 cycles with and without the mutant. The hold shows at the ports only as a delay, the Interface chapter bounds that delay by 256 + 8 cycles alone, and a single host cannot keep an unissued line in entry 0 while it waits, since a WRITE takes 9 host flits and a burst 8 cycles.
   * - ``rtl/dte_read_return.sv:306``
     - ``response_pop`` inverted in ``!response_pop`` (``response_space``)
     - Open. The ports differ in the core reset, ring, resets and random runs, but only in time. A host READ that finds responses queued can leave one READ slot (8 cycles) later, with the right data. The wait stays far inside 256 + 8, and the Interface chapter gives no tighter bound on the time from acceptance to the command.
   * - ``rtl/dte_read_return.sv:244``
     - ``response_count != 3'd4`` stuck at 1 (``response_is_ack``)
     - Not shown at the ports. No port differs in any run. The partition serves no request while its response queue holds 4 responses, so a response is never pushed into a full queue and the term is redundant. With six reads and writes held behind ``rsp_ready`` low, the queue fills to 4 and the sixth request waits in the host queue until the host takes a response.
   * - ``rtl/dte_read_return.sv:346``
     - a constant bit inverted in the ``quiesce`` branch (``rsp_valid``)
     - Not shown at the ports. The partition offers a response while a reset quiesces it, and only ``host<c>_rsp_data`` changes, in cycles where ``host<c>_rsp_valid`` is low. The Interface chapter gives the data no meaning without valid. Valid and ready stay low over the whole reset window, as the host checks.
   * - ``rtl/dte_reset_sync.sv:22``, ``u_ring_por_sync``
     - ``scan_mode`` stuck at 0 in ``scan_mode | stage2``
     - Not shown in the functional runs. The term only holds the synchronized reset released while ``scan_mode`` is high. The bench raises ``scan_mode`` inside a power-on reset, which clears the ring registers again before its release, and in the shift mode with ``por_rst_n`` high, where ``stage2`` already holds the reset released. The Specification chapter defines no function with it high, since this release has no capture mode.
   * - ``rtl/dte_read_return.sv:429``
     - ``walker_lines_idle`` stuck at 1
     - Not shown at the ports, from the RTL. ``tile_idle`` could then rise while walker words are still in the read return buffer. The walker changes ``tile_exit`` only between ranges, and a range ends only once every tile is written back, which needs every walker word taken, so no port differs in any run.
   * - ``rtl/dte_sequencer.sv:293`` (control)
     - ``!walker_head_changed`` stuck at 1 in ``walker_read_ok``
     - Not shown at the ports, from the RTL. A walker READ could then issue in the cycle after its queue head changed, against the write FIFO's compare of the previous head. After a pop the next READ waits 8 cycles anyway. After a push into an empty queue the READ could go at once, but a walker READ meets an unissued WRITE of its own line only if the walker reads a line whose WRITE command is still in the write FIFO, and a range converts, or is restored, only after every WRITE of its previous pass has been issued.

Gate-level runs
---------------

``make gatesim`` runs ``random`` with seeds 11 and 12, and ``resets`` with seed 9, as in the bench's list, on the final netlists of both levels in the four-state simulator, with the kit's cell models and no delays, starting from unknown values; all three pass (run 28), and ``make check-gatesim-fails`` shows the run failing on a netlist with one XOR gate turned into an XNOR. The kit's flop models are tables, and under Verilator a flop whose clock passes a cell (a clock mux, a clock gate or a tree buffer) takes the data that another flop launches on the same edge, which made the project's first gate-level runs fail on walker writes and read data (run 06). ``make gatesim`` therefore first runs a small case of flops behind a mux, a clock gate and eight buffers, which passes only where the simulator keeps the old value, and ``make check-gatesim-same-edge-fails`` shows that case failing under Verilator. The sign-off command's own gate-level check builds its cell models from Liberty as edge-triggered processes and does not meet the race.

In its first ``scan_mode`` case, ``resets`` raises ``scan_mode`` inside a power-on reset and lowers it again before the release, each time 0.1 ns after a falling edge of ``core_clk``, in its low phase and with ``scan_clk`` low. ``core_clk`` keeps running while ``scan_mode`` is high, and the run checks after each of its edges that the write clocks follow ``scan_clk`` alone, then sends traffic on every channel. On the netlists this crosses two changes of ``scan_mode`` with the partitions' ``core_clk`` pins on the ``core_clk`` port (Design review chapter, finding ST9). The run has no delays, so a runt at a clock mux cannot show in it, and no run changes ``scan_mode`` with a clock high. Run 28 does not contain the shift-mode case of ``resets``, which has not been run on the netlists.

Scan order of release 1.5
-------------------------

Release 1.5 changes the order of the scan chains and the hold cells on them, and no RTL (Floorplan chapter, section Scan chains). The testbench, the reference model and the RTL are those of release 1.4. The netlist changes are checked by the runs that read the layouts: ``make scan-shift`` through all 36 chains in their new order on the netlists after the clock tree stage, with ``make check-scan-fails``; the routed partition's equivalence proof (``make equiv-routed``), with the scan outputs taken off and ``scan_en`` at 0, so that the order itself is not compared; ``make gatesim`` on the final netlists, the resets run included; ``make check-floorplan``; and the flat timing across the levels in both modes at SS and FF (``make signoff-timing``). ``make signoff`` runs them all, and run 35 gives their results.

Readings of the Interface chapter
---------------------------------

Where the Interface chapter leaves a choice, the bench takes these readings:

- A READ or WRITE is checked a fixed number of cycles after its header is accepted, the same on every channel and for every operation, in the directed races of the lock run. Elsewhere the order against a FLUSH_DONE on another channel is judged only within the bounds the ports show.
- The host ports rest during a power-on reset by the same rule as during a core reset.
- The status age bound holds again one status age after ``ring_rst_n`` rises. A capture in the first ring cycle after a ring reset may be ignored, so that capture is checked only for its configuration fields.
- The last READ of a core reset is the one that the sequencer issues on the synchronized assertion edge, and it reaches ``ca`` on the next edge. A READ on ``ca`` one edge later than that fails the run, since the host ports are already at rest from the assertion.
- A power-on reset may lose a WRITE that was answered but still in the write FIFO, so the host repeats recent answered writes after it.
- In the host traffic run, the worst host wait is measured from acceptance or from the service of the request ahead, plus 16 cycles for the lock check and the queues, and a WRITE counts as served when it is answered. The check of every READ at the end of a run takes the tighter head described under Hosts, since a READ at the head with its resource is issued next once it has waited 256 cycles.

Not checked
-----------

The bench does not check:

- anything inside the block, such as lane FIFO overflow, the Gray pointers, the read return buffer's reservations or the ``tile_*`` ports of a partition, except through their effect at the ports
- timing, pulse widths and data valid windows at the pins, since the RTL and the netlists run without delays
- the core copy of ``trl``, which no port shows, so only the trim codes show that trained values survive a reset
- scan shift, ``scan_out``, and ``scan_mode`` at 1 beyond the clock roots that the write clocks show. The RTL has no scan chains and its assertions are off while ``scan_mode`` is high, so the shift-mode case checks only that the strobes are low when the clocks stop and that traffic and the ring work after the power-on reset that ends it. No conversion follows it.
- a stuck-at-1 fault on the enable or test enable of one of the top's scan gates, which would open a partition's ``scan_clk`` pin in the functional mode; neither the bench nor the shift test (``make scan-shift``) shows it (Design review chapter, finding MG6)
- a change of ``scan_mode`` while ``core_clk`` is high, which the Integration notes forbid, and a runt that such a change, or ``core_clk`` running close to the change, could pass through a partition's own clock mux, since ``core_clk`` reaches it directly: the runs have no delays, and the gate-level run of ``resets`` changes ``scan_mode`` 0.1 ns into a low phase of ``core_clk``, not the Integration notes' 1 ns (Design review chapter, finding ST9)
- counter saturation at 65,535
- the bits of a response header that the Interface chapter does not name
- the order of conversions whose drains end at times that the ports do not show
