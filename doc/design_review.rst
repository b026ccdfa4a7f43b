Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each fault below was shown with a failing case. The table gives the case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named as in the Verification chapter.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The entry map moves ``(r, w, k, b)`` to ``(w, b, r, k)``, an order-four permutation. Applying it again on exit sends ``W[1][0]`` bit 0 to line 0, word 0, bit 1. A tile of equal bytes hides this.
     - serious
     - Exit applies the inverse map through the reverse datapath: planes become column words in the partition, the crossbar writes columns and reads rows.
     - bench ``roundtrip`` (random tiles and a walking bit, entry then exit, compared word for word, and the vertical image against the reference map); ``workload``
   * - R2
     - With the lane FIFO credit on the core side, one line is in flight per channel, so a tile takes at least ``24 + 2 tRL`` cycles, about 14 GB/s at ``tRL = 16``.
     - serious
     - ``tRL`` is stated (8 to 16). Lane FIFOs drain unconditionally into a read return buffer of four lines, reserved a line per READ.
     - bench ``workload`` at ``tRL = 16`` prints ``cycles_per_tile``; the lane FIFO overflow assertion in the RTL
   * - R3
     - An entry stayed PENDING until earlier requests drained. A write accepted 10 cycles after FLUSH_DONE behind queued lines reached DRAM after the walker read the tile, and a write on another channel in the same cycle escaped the drain.
     - serious
     - DRAINING from the cycle that FLUSH_DONE is taken. Accesses whose check ends in or before that cycle are drained, later ones are refused.
     - protocol models (message and pipeline); bench ``lock`` (write on another channel in the same cycle, one cycle later, behind a backlog)
   * - R4
     - Round robin per line between walker and host: one host line per tile on one channel gives 24 cycles a tile on all four, a host write burst 32.
     - serious
     - Walker priority while a range converts, a host request waiting 256 cycles goes next, and the host's worst wait is stated.
     - bench ``workload`` (no host traffic) for the rate; bench ``hosttraffic`` measures the host's wait against the stated bound
   * - R5
     - Walker and host words shared one in-order response stream. Host 1 holding ``rsp_ready`` low stopped channel 1's walker words, lockstep stopped channel 0, and host 0's reads stopped.
     - moderate
     - Host and walker lines leave the read return buffer in separate queues, and host reads hold at most three of its four lines.
     - bench ``hosttraffic`` (one host holds ``rsp_ready`` low through a conversion)
   * - R6
     - The header left at cycle 7 while beat 7 decoded at cycle 12, so its double error could not be reported. On a walker read an uncorrectable word was spread over eight re-encoded planes and vanished.
     - serious
     - SEC-DED status in a trailer flit. A column that holds an uncorrectable word is written with check bits that always decode as uncorrectable, and the error counter counts it.
     - bench ``errors`` (double error in beat 7 of a host read, uncorrectable word on a walker read on entry and on exit)
   * - R7
     - A core reset cleared the lock table while a range was VERTICAL, and the next host read returned planes with status OK. A reset during write-back left lines half written with the original only in an untracked slot.
     - serious
     - ``por_rst_n`` added. A core reset keeps the lock table, walker progress and slots, and the walker rereads or rewrites the interrupted tile. Write launch finishes a started burst.
     - bench ``core_reset`` (reset in each walker state and with a range VERTICAL, host read in the first cycle after release); message model with a core reset in every state
   * - R8
     - Trim codes came straight from ring update registers. A ring reset changed every code under traffic, and a tap switch under a toggling strobe can push a false beat. The reset's update toggle also cleared the sequencer's timing.
     - serious
     - Core copies of trim and timing, reset by power-on reset only. A new trim code is applied only while its lane is idle. A ring reset sends no update toggle.
     - bench ``ring`` (ring reset and trim update during reads); the bench's check that a trim code changes only while its lane is idle
   * - R9
     - 300 ps at the top and 270 ps in the partition, plus the port driver's 45 ps and the 5% derate, give about 646 ps against 595.
     - serious
     - 280 ps from the block pin to each partition pin, driver included, and 250 ps inside the partition, both derated SS figures.
     - the partition's clock report (run 07: 266 ps at its latest flop, 16 ps over its share, listed as open); the flat insertion and skew script across the levels is not yet written
   * - R10
     - The only bound on the Gray pointers was 888.9 ps, so bit 0 at 60 ps and bit 2 at 700 ps met every constraint with 640 ps of skew.
     - moderate
     - ``set_max_delay 400 -ignore_clock_latency`` on each pointer bus.
     - the constraints of both levels; the pointer skew script on the routed partition (not yet run)
   * - R11
     - A 599-bit FIFO entry at 16 entries is 9,584 flops, about 68% of the planned 8,400 um2 core before any logic.
     - moderate
     - Encode at the FIFO output (535-bit entries), count the read return buffer, plan a core of about 10,000 um2, and let the first synthesis set the depth.
     - first synthesis count of each level, in the run records
   * - R12
     - The status snapshot was taken at the previous update, so errors after a ring reset read back as 0 until the next update.
     - moderate
     - The core refreshes a ring-side holding register continuously, and ``ring_capture`` samples it.
     - bench ``errors`` reads the error counters by capture soon after the errors
   * - R13
     - With the strobe tree and a just-missed capturing edge, the host register launches at about 8.7 cycles, not 8.
     - moderate
     - The plan states half a cycle of margin and forbids added stages.
     - bench ``latency`` with the strobe edge just after a core edge prints ``read_latency_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``core_rst_n`` asserted asynchronously 20 ps before a clock edge collapses the walker's tile-counter enable inside its setup window, so kept state can take a value that is neither old nor new. Static timing does not time that assertion.
     - serious
     - Both edges of ``core_rst_n`` are synchronized. The synchronized assertion freezes kept state, lets a started burst finish, and clears traffic state 12 cycles later. ``por_rst_n`` stays asynchronous.
     - RTL structure (``dte_core_reset``); bench ``core_reset`` with reset edges at several offsets around a clock edge
   * - S2
     - After a ring reset, a core reset reloaded the core copies from the cleared update registers, and the walker resumed with untrained trims and the wrong ``tRL``.
     - serious
     - Core copies and the update-toggle detector are reset by power-on reset only. A core reset keeps them.
     - bench ``ring`` (ring reset, then a core reset during a conversion)
   * - S3
     - A core reset in DRAINING dropped a queued flush write. After release nothing was outstanding, the entry became CONVERTING, and the stale line was converted.
     - serious
     - A core reset returns every DRAINING entry to PENDING. The host repeats its unanswered writes and FLUSH_DONE.
     - bench ``core_reset`` (reset while DRAINING); message model
   * - S4
     - After a core reset the host continued a write with data flit 4, which the block took as a header.
     - moderate
     - A core reset ends every host transfer. The host withdraws valid and drops partial requests and responses, and the first flit each way after release is a header.
     - Interface chapter, section Reset and the host port; bench ``core_reset`` (reset in the middle of a write transfer and of a read response)
   * - S5
     - A host read of line X issued while the write to X waited in the write FIFO returned the old data. At the end of RESTORING, the entry was freed with its last writes still in the FIFO.
     - serious
     - A READ is held while its line matches a write FIFO entry whose WRITE is not yet issued. A range is done when every WRITE command of its last tile has been issued.
     - bench ``ordering`` (write then read of one line behind a backlog); pipeline model
   * - S6
     - Host reads filled all four lines of the read return buffer with ``rsp_ready`` low, so the walker could reserve no line and lockstep stopped every channel.
     - serious
     - Host reads hold at most three lines, and walker requests pass a host read that has no free line. A drain waits only for the unserved accesses to lines of its own range, so reads that a held host leaves unserved elsewhere do not keep a range DRAINING.
     - bench ``hosttraffic`` (one host holds ``rsp_ready`` low with four reads outstanding during a conversion, and from before a FLUSH_DONE with its reads outside the range, which must convert, or one READ inside it, which must wait); message model with a host that holds its responses (``message_hold``)

Later findings
--------------

These faults of the plan were found by the protocol models and while the RTL was written. They had the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A WRITE is answered when its line enters the write FIFO, and a core reset cleared the FIFO. The host had its OK and did not repeat the write, so DRAM kept the old line. Flush writes in DRAINING were lost the same way, and the range converted stale data.
     - serious
     - At a core reset, write launch issues every line of the write FIFO before the traffic state is cleared. The minimum core reset grows to 96 cycles at a depth of 8.
     - message model (answered write kept, seen to fail on the old rule); bench ``core_reset``
   * - M2
     - FLUSH_DONE of entry 1 and then of entry 0 in the next cycle drained in the same cycle, and entry 0 converted first, against the plan's claim that conversions follow FLUSH_DONE order.
     - moderate
     - The specification states the order as the order of drain ends, same-cycle ones in entry order.
     - pipeline model (drains that end in one cycle queue in entry order); bench ``lock`` (two drains ending together)
   * - C1
     - A core reset cut off the response to an ENTER that had been taken. The repeated ENTER got OVERLAP, and the host never learned its entry. A repeated EXIT or FLUSH_DONE got INVALID the same way.
     - moderate
     - After a core reset the host reads the table states over the ring before it repeats a command.
     - Interface chapter, section Reset and the host port; bench ``core_reset``

Review of the scan clock across the levels
------------------------------------------

The scan clock was rebuilt in closure so that ``scan_clk`` reaches the core-domain registers of both levels through one tree: the partitions' ``core_clk`` pins take the top's muxed core clock, and their ``scan_clk`` pins take it through a gate that only the shift mode opens (Specification, section Clocks). Before the change was made, it was reviewed against the requirements and the plan by a reviewer who had no part in it, from a written proposal. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC1
     - With the partitions' ``scan_clk`` pins on the muxed core clock in the functional mode, each partition's six clock muxes see their scan input toggle. The mux cell keeps a consensus term, so a strobe's edge moves by about 10 ps with the phase of ``core_clk``, which is asynchronous to it (circuit simulation of the mux cell at SS).
     - moderate
     - Each partition's ``scan_clk`` pin is driven by a ``dte_clock_gate`` that ``scan_mode`` opens, beside the pin, so the pin is constant in the functional mode, as the partition's own constraints and views assume.
     - top sign-off (crossings, clocks, slack) and flat functional timing, runs 17 and 19
   * - SC2
     - The partitions' views are written in the functional mode, and their ``core_clk`` arcs stand in for the shift mode's, which run from the ``scan_clk`` pin 26 to 41 ps longer inside the partition. The views hold no checks on ``scan_in``. The views' output arcs were also up to 170 ps short.
     - moderate
     - The views now carry the extracted wires (run 15). The gate of each ``scan_clk`` pin is taken one tree level ahead of the ``core_clk`` pin, which makes up for the gate. Shift-mode results are judged flat across the levels as well as on the views, and the remaining offset is stated in the Constraints chapter.
     - flat shift timing at SS and FF, ``make signoff-timing``; the view-against-flat check; runs 17 and 19
   * - SC3
     - The top's ring registers take ``scan_clk`` behind the ring mux, well ahead of the core registers on the longer tree, so the ring-to-core synchronizer stages, which are not scanned and are timed in the shift mode, lose hold.
     - moderate
     - The top's shift-mode hold repair runs on the new tree and serves the synchronizer stages, within the crossings' functional maximum delay.
     - top sign-off hold in the shift mode at SS, TT and FF; flat shift hold at FF; runs 17 and 19
   * - SC4
     - The proposal put the strobe and ring roots 150 to 190 ps ahead of the core registers in the shift mode. The partition's reports give 55 to 95 ps at SS, and the core domains hold about 94% of the scan flops.
     - minor
     - Figures corrected. These roots stay separate in the shift mode, with a lockup latch at every chain hop between roots (Floorplan chapter, section Scan chains).
     - partition sign-off in the shift mode; flat shift timing
   * - SC5
     - In the shift mode both inputs of a partition's core clock mux carry ``scan_clk``, which moves its rising edge by about 7 ps, but the flat constraints held the cells behind the ``core_clk`` pin at 0.
     - minor
     - The flat shift constraints first left the ``core_clk`` pin free, so both arcs were timed. That clocked every core register of a copy through the mux's consensus arc, 36 to 47 ps early at SS, though with ``scan_mode`` at 1 the mux passes only its scan input, so the arc is false and the flat constraints hold the pin again (run 20). The edge shift itself is modelled by neither timer and stays open: the pin toggles with the scan input, 20 to 30 ps ahead of it at SS, against the rule of SC6.
     - flat shift hold, ``make signoff-timing``; open, listed with the sign-off's pending items
   * - SC6
     - The specification did not say that ``scan_clk`` is held low in the functional mode and the functional clocks in the shift mode; an unselected input that toggles moves a clock mux's edge by 7 to 12 ps.
     - minor
     - Both conditions are stated in the Specification (section Modes) and the Integration notes.
     - document
   * - SC7
     - The draft joined the partitions' scan clock pins to the tree after the top's clock balance, so the balance ignored their load.
     - minor
     - The scan clock gates are on the tree before the balance.
     - the top's clock tree report, run 17
   * - SC8
     - The Constraints chapter and the Specification described the old scan clock, and the top's shift constraints did not hold ``core_clk``.
     - minor
     - Both chapters rewritten; the top's shift constraints hold ``core_clk`` at 0, and leave ``ring_clk`` and the strobes free for the copies of ``scan_clk`` at the partition pins.
     - sign-off sdc and constrained checks, runs 17 and 19
   * - SC9
     - The top's clock balance was set at SS only, while hold is tightest at FF.
     - minor
     - The balance is reported at both corners, and the shift mode's output hold is judged at SS, TT and FF.
     - top sign-off output hold in the shift mode at every corner; flat shift hold at FF

Review of latch-free scan gates
-------------------------------

The block's clock spread, counted with every clock gate that ``core_clk`` reaches, was 281.3 ps in release 1.1, because the top's five scan gates (the four at the partitions' ``scan_clk`` pins and the ring's) stand at the partitions' clock pins. A proposal replaced those ICG cells by two-input AND cells on ``scan_mode``, which hold no latch, and left their inputs out of the count. It was reviewed against the requirements and the plan by a reviewer who had no part in it, from a written proposal and its RTL change. The change was built once and then withdrawn on finding MG1, and the scan gates stay ``dte_clock_gate`` cells. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MG1
     - An AND gate passes a short pulse if ``scan_mode`` reaches it while its clock input is high. The gates' clock inputs see a ``core_clk`` edge 211 to 255 ps after the port at SS, and nothing times ``scan_mode`` to them, so a mode change soon after a clock edge at the port can cut a pulse. The ICG's latch, closed while its clock is high, blocks this.
     - moderate
     - Proposal withdrawn. The scan gates keep their latches.
     - the top's RTL as released; top sign-off and flat timing of runs 22 and 24
   * - MG2
     - The spread would have fallen only because the AND cell lacks Liberty's clock gating attribute. At release 1.1 the functional constraints already hold the five ICG outputs at 0, so those gates clock nothing in the functional mode either, and a latch-free gate on a functional clock would escape a count by cell type.
     - moderate
     - A clock gate is a sink of the tree where it passes ``core_clk`` on. Gates whose outputs carry no ``core_clk`` in the mode are listed apart with their arrivals (Timing across the levels chapter, section Core clock).
     - ``make timing-dte-tree``; bad input ``top_tree_held`` (the scan gates' outputs freed and their test enables held at 1) must fail it, in ``make check-signoff-timing-fails``
   * - MG3
     - The spread of 75.3 ps and the shift-mode margins were projections from run 21, and flat shift hold at FF kept only 3.8 ps.
     - moderate
     - Moot with the proposal withdrawn. The figures of the kept design are measured on the new layout.
     - run 22
   * - MG4
     - The flow's matching of the new gates was silent on zero matches or matched by name only.
     - minor
     - Moot with the proposal withdrawn.
     - none needed
   * - MG5
     - The gate-level runs' own model of the AND cell would also have replaced the kit's model of 10 other cells of the top and 18 of each partition.
     - minor
     - Moot with the proposal withdrawn.
     - none needed
   * - MG6
     - A stuck-at-1 fault on a scan gate's enable escapes both the shift test and the bench, and opens the partition's ``scan_clk`` pin in the functional mode. The ICGs' ``ENA`` and ``SE`` pins have the same escape.
     - minor
     - Listed among the faults that no test covers (Verification chapter).
     - document
   * - MG7
     - The plan names ``dte_clock_gate`` as the clock gate, and a second wrapper would change the architecture and stale several chapters.
     - minor
     - Moot with the proposal withdrawn.
     - none needed

Review of the partitions' clock pins on the port
------------------------------------------------

In the shift mode each partition's ``core_clk`` pin carries ``scan_clk`` from the top's core clock mux, against finding SC6. A proposal fed the partitions' ``core_clk`` pins from the block's ``core_clk`` port, which the shift mode holds low, and joined a shift-mode model into each partition view, so that the top's shift mode would be timed along the real scan path. It was reviewed against the requirements and the plan by a reviewer who had no part in it, from a written proposal. The change was then built in a branch and not taken (run 23).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PC1
     - Nothing bounds the shift-mode skew between the levels once the partitions leave the tree that they share with the top in the functional mode, and the top's shift hold repair leaves partition pins out.
     - major
     - Not taken. Built, the partitions' registers lay behind the top's in the shift mode, and sign-off read -102.3 ps of shift-mode hold at SS into the partitions' scan inputs.
     - run 23
   * - PC2
     - The levels lose the clock path that they share through the mux, on every path between a partition and the top and between partitions, and the flat functional setup at SS had only a few picoseconds.
     - major
     - Not taken. Built, the tile handshake from ``u_channel0`` to ``u_channel3`` missed setup by 15.0 ps at SS.
     - run 23
   * - PC3
     - A joined view has arcs that the view check's single functional session cannot match, and the rules of the join were not stated.
     - moderate
     - In the branch the check ran a session a mode on the arcs of that mode's clock pins, and the join refused models of different corners. Not taken with the change.
     - run 23
   * - PC4
     - A timing session that passes no rising edge through the scan gates leaves the partitions untimed in the shift mode without an error.
     - moderate
     - The flat sessions pass the rising edge at the partitions' ``scan_clk`` pins (447.5 ps at SS on run 21's layouts); the tree script stops where a partition's pin takes none.
     - run 23; ``scripts/signoff/timing_tree.tcl``
   * - PC5
     - A shift model written from the partition's shift constraints keeps hold checks at scan flops' data inputs from the ports, which capture nothing in that mode.
     - moderate
     - Not taken with the change. Built, they failed at FF by 22.9 ps on the read lanes' data inputs.
     - run 23
   * - PC6
     - The tree steps of the top assume one tree for both levels.
     - minor
     - Not taken with the change.
     - none needed
   * - PC7
     - The integration notes say that clocks are stopped for a change of ``scan_mode``, not that they are held low.
     - minor
     - Integration notes, section Scan: held low.
     - document
   * - PC8
     - Several chapters and comments describe the shared tree.
     - minor
     - Not taken with the change.
     - none needed

Review of the partitions' core clock branch
-------------------------------------------

The second attempt at finding SC6 keeps the partitions' ``core_clk`` pins on the ``core_clk`` port, which the shift mode holds low, as the first did, but gives them one branch of the port's tree that leaves it beside the top's core clock mux. The delay that places the partitions in the shift mode goes ahead of that branch's root, shared by all four pins, and the top's shift constraints time each partition on a copy of ``scan_clk`` at its ``core_clk`` pin (Specification, section Clocks; Constraints chapter, section Partitions in the shift mode). It was reviewed against the requirements and the plan by a reviewer who had no part in it, from a written proposal, before the layout was judged (run 25). The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ST1
     - A generated clock at a partition's ``core_clk`` pin, sourced from its ``scan_clk`` pin, has no path from ``scan_clk`` to the pin where it is defined, so the timer starts it at 0 ps, against an arrival of 341.5 to 355.9 ps at the scan pins. Shift hold at the ports that the partitions drive then misses by up to 220 ps.
     - major
     - The ``core_clk`` port is a further source of ``scan_clk`` in the top's shift constraints, so the copy reaches each partition's ``core_clk`` pin along the partitions' own branch, and ``scan_clk`` reaches the mux through buffers that the clock tree stage places along its way. A source latency on each copy, which would carry the real arrival at the scan pins, is refused by the sign-off on a pin, on a generated clock, and on a clock of its own name, which the limits hold to the core clock's period. The copy reaches the pins about 100 to 120 ps ahead of the real arrival at SS, and the shift-mode hold at the ports that the partitions drive reads +45.9 ps at SS and +20.9 ps at FF in sign-off.
     - top sign-off, shift mode at SS, TT and FF, ``sdc``, ``constrained`` and ``exceptions``; flat shift timing; run 25
   * - ST2
     - A case analysis 0 on the ``core_clk`` port reaches the partitions' pins and drops their clocks, which leaves every partition port unconstrained. On the mux's inputs it names synthesized pins.
     - major
     - The 0 stands on the mux inputs that ``core_clk`` reaches through its buffers, found by query. The port is a source of ``scan_clk`` in this mode and has no input delay.
     - top sign-off ``constrained``, ``sdc`` and ``exceptions``, run 25
   * - ST3
     - Bringing the partitions level with the top in the shift mode moves the flat mean scan clock arrival about 48 ps earlier, and the inputs into the top's registers lose that much hold at FF, where flat shift hold had 1.8 ps.
     - major
     - The partitions are placed to lag the top in the shift mode, about 30 ps since run 39, which keeps the top's registers inside the partitions' spread and the mean near the partitions'. Flat shift hold at FF reads +6.3 ps (run 40).
     - ``make signoff-timing``, runs 25 and 40
   * - ST4
     - The rule puts the partitions' pins near 310 to 325 ps, against the plan's 280 ps from the block pin.
     - moderate
     - The scan gates hang on the mux's first tree level and are ``ICGx3`` SLVT, so the scan pins come earlier. The core pins read 215.9 to 217.9 ps flat at SS.
     - tree report of ``make signoff-timing``, run 25
   * - ST5
     - The proposal puts the ring's scan gate on the mux's net, where run 22 measured a 134.9 ps shift spread, while the ECO stage moves it behind the top's root.
     - moderate
     - The gate goes onto the net of the top's tree that the shift mode's arrivals put nearest the top's core registers, which the clock tree stage reads before the shift-mode hold repair. Behind the top's root the ring came 96 ps behind the top's core registers (run 37). The shift spread reads 90.0 ps (run 40).
     - tree report of ``make signoff-timing``, runs 25, 37 and 40
   * - ST6
     - The levels now part at the port tree's root, so paths between a partition and the top lose common clock path, an estimated 15 to 20 ps at SS.
     - moderate
     - Measured: partition to top setup +13.4 ps at SS (+25.2 ps in run 24), top to partition +24.8 ps (+87.1 ps). The tile handshake between partitions gains common path and reads +3.8 ps (+0.5 ps).
     - top sign-off and flat functional timing, run 25
   * - ST7
     - The balance is solved at SS only, and nothing bounds the skew between the levels in the shift mode at FF.
     - moderate
     - Flat shift hold at FF is met (+3.6 ps). Since run 28 the tree script measures the shift mode at FF as well and holds it to the same 100 ps: ``scan_clk`` spreads 62.5 ps over both levels at FF, with the partitions 7 to 25 ps behind the top on average, against 26 to 52 ps at SS.
     - ``make signoff-timing``, runs 25 and 28
   * - ST8
     - Delay cells in front of single pins are not common to the tile handshake's launch and capture, and the scan gates are not levelled.
     - minor
     - The levelling loop adds no cell in run 25, since the branch's tree leaves the pins within 6 ps. The partitions' scan pins spread 314.2 to 335.5 ps at SS, which the shift spread of 95.7 ps includes.
     - clock tree log and tree report, run 25
   * - ST9
     - A ``core_clk`` left running in the shift mode, or high at a change of ``scan_mode``, now reaches each partition's own clock mux, which can pass a runt.
     - moderate
     - The Integration notes require every clock low for at least 1 ns before and after a change of ``scan_mode``. Since run 28 the gate-level runs include ``resets``, which changes ``scan_mode`` twice in a low phase of ``core_clk`` and runs ``core_clk`` in the shift mode, on the final netlists of both levels. Those runs have no delays, so a runt cannot show in them, and no run changes ``scan_mode`` with a clock high, which the Verification chapter lists.
     - ``make gatesim``, run 28
   * - ST10
     - The stronger scan gate cell is not named.
     - minor
     - ``ICGx3`` SLVT, named in the flow's settings. The worst clock slew in the shift mode, 144.4 ps at SS, is at the mux's scan input.
     - slew report of ``make signoff-timing``, run 25
   * - ST11
     - The views' ``core_clk`` arcs fall short of the shift path inside a partition, and no FF figure is given.
     - minor
     - The Constraints chapter gives 48 ps at SS from the flat tree report. Flat shift hold at FF is the bar that covers both corners.
     - ``make signoff-timing``, run 25
   * - ST12
     - The Specification, Constraints, Timing across the levels, Floorplan and Integration chapters, the comments of the shift constraints and the flow, and the pending item describe the shared tree.
     - minor
     - Rewritten with the change.
     - document

Review of the write lane launch at the top
------------------------------------------

The block's sign-off failed only on the write lanes timed through the partitions' views, which cannot credit the clock path that a lane's data and its forwarded clock share inside a partition (Timing constraints chapter, section Write lanes launched at the top). A first proposal gave each partition a second clock input for its launch flops, driven and delayed at the top. It was reviewed against the requirements and the plan by a reviewer who had no part in it, and findings L1 to L4 moved the launch flops and the forwarded clock stages to the top. The changed plan was then reviewed again, from a written description, before any RTL was written, by a reviewer who had no part in the change (findings LR1 to LR8). The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - In the partition's shift mode a second clock input could only be a further source of ``scan_clk`` with the port's edge, so the launch flops would clock some 240 ps ahead of the partition's mean scan arrival and every lane output would miss shift hold by about 180 ps.
     - serious
     - No second clock input. The launch flops are top registers on the top's own tree, which carries ``scan_clk`` in the shift mode.
     - top sign-off in the shift mode; flat shift-mode hold at SS and FF on every write lane output, ``make signoff-timing``, runs 30 and 31
   * - L2
     - Launch flops on a clock path that shares only the port with the partitions' registers form scan hops whose skew and derates exceed a hop's clock-to-output at FF.
     - serious
     - The launch flops join the top's four chains on the top's root (1,693 to 1,694 flops a chain, one lockup latch), placed in their rows before the chains are stitched.
     - ``make scan-shift`` over all chains of the block; flat shift-mode hold at FF, runs 30 and 31
   * - L3
     - A partition's last flop of a lane and the top's launch flop share only the ``core_clk`` port's net, so a short path, such as a ``ca`` bit parked at a no-op, misses hold at FF.
     - serious
     - The partition's ``wr_dq`` and ``ca`` take a minimum output delay of -40 ps, so its hold repair pads them near its north edge, and the top's hold repair puts one hold cell ahead of each launch flop in the rows above the partitions. Flat hold into the launch flops is +43.9 ps at FF and +142.9 ps at SS (run 30).
     - top sign-off; flat functional hold at SS and FF into every launch flop, run 30
   * - L4
     - The chip times the write lanes through the block's Liberty view, whose shared path from the block's ``core_clk`` pin to a lane leaf is some 460 ps at SS, so no lane fits there.
     - serious
     - The Integration notes state that the block's view cannot time the write lanes, and give the block's flat lane check and the per-lane table of the Hand-off table chapter as their timing view.
     - ``make handoff``, whose manifest lists the per-lane table
   * - LR1
     - Eight more port rows would take the die to 64,900 um2, over the goal of 64,700 um2, since the die of release 1.3 already holds four port rows.
     - serious
     - Five more rows, nine in all: the die is 379.134 x 170.370 um, 64,593 um2. The Timing constraints chapter derives the rows that the lanes need.
     - floorplan stage; ``make check-floorplan``; sign-off goal ``die_area_um2``, run 31
   * - LR2
     - With the launch flops balanced to the top's registers and only a driver at each port, a lane output changes too early against the flat mean scan arrival, which the partitions' registers set, and misses shift-mode hold at FF.
     - serious
     - Each write port and forwarded clock takes the same ``HB3xp67`` delay cell ahead of its driver, and the lane branches stand about 10 ps behind the top's registers. The launch flops' position is measured after the branch is hung, and both clocks' spreads are checked flat.
     - flat shift-mode slack and the tree script at SS and FF, ``make signoff-timing``, runs 30 and 31
   * - LR3
     - The extra command cycle lets a READ that the sequencer issues on the synchronized reset assertion edge leave the pins one edge later, which the bench's reset check refused, and takes the one cycle of margin out of the trim idle count.
     - serious
     - The Interface chapter moves the last READ to the edge after the assertion, and the sequencer's trim idle count takes one more cycle, since ``tRL`` counts from the command at the pins. The bench follows the chapter.
     - bench ``core_reset`` (a READ swept around the assertion), ``ring`` (a READ swept around a trim update), ``resets``
   * - LR4
     - The port rows are blocked to placement, so hold cells for L3 could be legalized into the strip below the partitions, 105 um away.
     - moderate
     - The blockage holds only during global placement; the rows are free for the clock tree's and the routing stages' repairs. All 388 hold cells ahead of the launch flops stand in the rows (final DEF of run 30, read for this finding).
     - flat hold into the launch flops, run 30
   * - LR5
     - Scan stitching hangs a scan input and long hops on the launch flops' outputs, so a few bits of a lane would launch later than their neighbours.
     - moderate
     - Each launch flop drives only its delay cell. The scan chain reads it behind a tap buffer beside the flop.
     - flat lane check, bit by bit at SS and FF; ``make scan-shift``, runs 30 and 31
   * - LR6
     - The flops, leaves and forwarded clock stages go into the rows that held the block's worst static IR drop, fed through the rails.
     - moderate
     - The finding held: the first layout of run 30 read 2.32% of static drop on VDD at the rows' west end, over the top's 2%, with the west end 27 um from the nearest VDD strap. The M5 straps that would touch a lane's track are now moved clear of it with their vias, 76 of the 134 in the rows, rather than taken out.
     - sign-off ``ir`` and ``make signoff-physical``, runs 30 and 31
   * - LR7
     - The project's write lane check, its bad input and the lane assertion's failure case still point at the partition, which has no forwarded clock.
     - moderate
     - The partition keeps the strobe half of the lane check; the write half and its bad input are the block's; the failure case moves the block's launch flops to the falling edge.
     - ``make signoff-timing``, ``check-signoff-timing-fails``, ``check-lane-assertion-fails``
   * - LR8
     - The extra stage lengthens the read round trip, which the four-line read return buffer covers with one cycle to spare.
     - moderate
     - Measured: a line is released at most 31 cycles after its reservation at ``tRL`` 16 (was 30), against the 32 cycles that four lines cover, so no fifth line is needed. The Specification states ``tRL`` + 15.
     - ``make measure-round-trip``; bench ``workload`` with the strobe phase swept, 16 cycles a tile
