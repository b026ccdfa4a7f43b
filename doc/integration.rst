Integration
===========

The logic die carries four copies of ``dte``, one for each quadrant of four DRAM channels. Each copy is a hardened block with its TSV lanes on the north edge, facing the TSV field, its four host channels and its core clock and resets on the south edge, and its register ring and scan ports on the west edge. The die's clock unit feeds every copy's ``core_clk``, and the register ring runs through all four. Ports, flit formats and registers are specified in the Interface chapter. Each measured figure below names the run that gave it.

Outline
-------

The outline is the one that the Floorplan and power grid chapter (section Top, Size) derives and that the release's abstract ``dte.lef`` states. With the write lanes launched at the top the die is 379.134 x 170.370 um (64,593.1 um2, run 30), against the specification's limit of 64,700 um2. The four partitions stand in a row along the north edge, 96.336 um apart, below nine rows of the top's cells for the TSV ports, and the strip below them, 59.94 um high, holds the eight SRAMs, the crossbar, the walker, the lock table and the host ports.

The eight SRAMs are ``fakeregfile_128x64`` macros of the platform. They have an abstract and a typical timing view only, so their cells are empty in the block's GDS, and timing into and out of them is an estimate (Timing constraints chapter, section Clocks).

Pins
----

Every signal pin is on a track of its layer at the die edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - place
   * - north
     - M5
     - ``ch<c>_rd_dq``, ``ch<c>_rd_dqs``, ``ch<c>_rd_trim``, ``ch<c>_wr_dq``, ``ch<c>_ca``, 772 pins
     - above partition ``c``, from x = 1.296 + 96.336c um over its width of 87.534 um
   * - north
     - M5
     - ``ch<c>_wr_clk``, 16 pins, driven by the top's own forwarded clock stages
     - above partition ``c``, each in the slot after its lane's write data
   * - south
     - M5
     - ``host<c>_*``, 528 pins
     - under partition ``c``, over the same span
   * - south
     - M5
     - ``core_rst_n``, ``core_clk``, ``por_rst_n``
     - within 1 um of the centre, x = 189.567 um, in the channel between partitions 1 and 2
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_so``, ``ring_capture``, ``ring_shift``, ``ring_update``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[35]``, ``scan_out[0]`` to ``[35]``, 82 pins
     - in that order from the south, spread over the strip from y = 1.08 to 61.02 um

A channel's span holds four lane windows of 21.88 um, lane 0 at the west end. Each window holds, from west to east, ``rd_dq[18l]`` to ``[18l+17]`` and ``rd_dqs[l]``, ``wr_dq[18l]`` to ``[18l+17]`` and ``wr_clk[l]``, and ``rd_trim[5l]`` to ``[5l+4]``, and lane 0's window ends with ``ca[0]`` to ``[24]``. Every TSV port but the forwarded clocks stands right above the partition pin that it serves, within 0.1 um of it in x. The partition has no forwarded clock pins and keeps the slot after each lane's ``wr_dq`` bits free, and ``ch<c>_wr_clk[l]`` stands there, on the M5 track one data pin pitch beyond ``wr_dq[18l+17]``. Between the ports and the partition pins lie the top's port rows. A read lane, strobe or trim code port passes one port cell of the top, and a write lane port is driven by the top's own launch flip-flop through a delay cell and a driver (Floorplan and power grid chapter, section Top, Ports). The channels of 8.802 um between the partitions hold no pins.

TSV lanes and the strobe trim cells
-----------------------------------

The TSV field lies north of the block, and each lane leaves its window straight to the north. A read strobe passes one strobe trim cell, ``dte_strobe_trim``, between its TSV and the block pin, so each block needs 16 cells. The cell is a black box of 4.32 x 4.32 um whose views are described in the Interface chapter (section Strobe trim cell).

.. list-table::
   :header-rows: 1

   * - trim cell pin
     - joined to
   * - ``strobe_in``
     - the read strobe of lane ``l`` of channel ``c`` from the core dies
   * - ``strobe_out``
     - ``ch<c>_rd_dqs[l]``
   * - ``code[4:0]``
     - ``ch<c>_rd_trim[5l+4:5l]``
   * - ``VDD``, ``VSS``
     - the chip's grid, from M6 to the cell's M5 straps

Each cell should be placed at its lane's window, so that the strobe wire from ``strobe_out`` and the 18 data wires of the lane can be matched to the pins. The host trains the code of every lane over the register ring, which takes out a fixed offset between a lane's strobe and its data, within the cell's range. A difference between the bits of one lane is not trained out. The block's constraints take the read window at its pins: data valid from 200 ps before to 200 ps after the rising edge at ``ch<c>_rd_dqs[l]`` (Timing constraints chapter, section Block port budgets). The cell and the wiring from the TSVs to the pins are therefore timed by the chip.

The block assumes these properties of the cell, which its timing views state:

* The delay from ``strobe_in`` to ``strobe_out`` is ``124 + 20 * code`` ps at TT for codes 0 to 31, and 176.1 to 1056.5 ps at SS and 90.5 to 543.1 ps at FF. Half a period, 444 ps, lies inside the range at every corner, at a code of about 9 at SS, 16 at TT and 24 at FF, and one code step is 28.4 ps at SS and 14.6 ps at FF.
* The codes leave the block as ``core_clk`` outputs with the block's output budget (355 ps). They are 16 after a power-on reset and change only while the channel has no READ outstanding (Interface chapter, section Register ring), so no arc joins them to the strobe. A READ can leave on the edge that changes a code, and its first strobe edge comes at least 8 cycles (7.1 ns) after the command, so the cell must settle on a new code within that time.
* ``strobe_in`` takes a transition of up to 320 ps, and ``strobe_out`` drives at most 46.08 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - relation
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - from the die's clock unit, balanced over the four quadrants
   * - ``ch<c>_rd_dqs[l]``, 16 strobes
     - 888.9 ps
     - from the trim cells, asynchronous to ``core_clk``
   * - ``ch<c>_wr_clk[l]``, 16 outputs
     - 888.9 ps
     - ``core_clk`` inverted by the top's stages at the lane's leaf, forwarded with write lane ``l``
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - 5 ns (200 MHz)
     - shift mode only

Core clock
~~~~~~~~~~

The specification bounds the core clock's insertion through the hierarchy at 595 ps and its skew at 100 ps at SS, so that the die's clock unit can balance the four quadrants. The die's clock unit takes each block's ``core_clk`` pin as one sink and balances the four pins against the arrivals behind them. The flat timing of run 40 gives these figures, counted from the ``core_clk`` edge at the pin, as late arrivals at SS and early ones at FF with the 5% derates on the parasitics that the flow writes for sign-off (Timing across the levels chapter).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition ``core_clk`` pins
     - 233.8 to 242.7 ps
     - 151.7 to 157.3 ps
   * - partition pin to its flops, at most
     - 233.8 ps
     - 160.2 ps
   * - latest sink
     - 476.5 ps, a partition's register
     - 330.8 ps, a write lane launch flip-flop
   * - spread over every sink
     - 71.9 ps
     - 62.9 ps

The latest sink is 476.5 ps against the bound of 595 ps, and the spread 71.9 ps against 100 ps. The write lanes' launch flip-flops are ``core_clk`` sinks of the top, on branches of their own that stand 9 to 17 ps behind the top's registers (Floorplan and power grid chapter, section Top clock tree). A driver weaker than ``BUFx4`` or a longer wire to the pin adds its delay to every sink alike.

Strobes and forwarded clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read strobe rises once for each beat, at any phase to ``core_clk``, and every rising edge writes a beat into its lane's FIFO. The top carries each strobe from its pin through one port cell to the partition pin below it, the same cell and wires as the lane's data bits, and inside the partition it reaches the lane's 148 capture flip-flops within 1.6 ps at SS and 1.9 ps at FF (run 20).

Each write lane leaves the block from the top's own launch flip-flops, one for each ``ch<c>_wr_dq`` and ``ch<c>_ca`` bit. They register the partition's registered outputs again, so command and data leave the pins one core cycle after the partition's flip-flops. The lane's forwarded clock ``ch<c>_wr_clk[l]`` is ``core_clk`` inverted by the top's own stages. The launch flip-flops and the forwarded clock of a lane leave from one leaf of the top's clock tree, one leaf for each lane (Floorplan and power grid chapter, sections Ports and Top clock tree). At the pins, every ``ch<c>_wr_dq`` bit of lane ``l`` and every ``ch<c>_ca`` bit with lane 0 switch within 60 ps of the falling edge of ``ch<c>_wr_clk[l]``, and the core dies sample them on the rising edge half a period later. Flat, data minus clock lies between -43.5 and +31.4 ps at SS and between -23.4 and +10.9 ps at FF, and every lane is inside ±60 ps with the clock uncertainties of 25 ps (setup) and 10 ps (hold) (run 40). The figures of each lane are in the Hand-off table chapter. The forwarded clocks need no balancing with ``core_clk`` at the chip, since the core dies see each lane's clock and data together.

The block's own Liberty view cannot time the write lanes at the chip (review finding L4). A lane's data and its forwarded clock share the clock path from the block's ``core_clk`` pin to the lane leaf, and a view, which has arcs at the block's pins only, cannot credit that common path, so the whole of it would count against the lane's window. The chip team must therefore take the write lanes from the block's flat lane check (``make signoff-timing``), which fails on a lane outside its window, and from the per-lane table of the Hand-off table chapter, which the hand-off manifest names as the write lanes' timing view.

Ring clock
~~~~~~~~~~

``ring_clk`` is asynchronous to ``core_clk``, and every crossing between them is synchronized inside the block. The ring ports are budgeted 4000 ps of input and output delay against the mean arrival of ``ring_clk`` at the block's registers, with a minimum of 0. What this asks of ``ring_clk`` between two blocks is given under Register ring below.

Scan clock
~~~~~~~~~~

``scan_clk`` clocks every flip-flop while ``scan_mode`` is 1 and is otherwise unused. It enters the top's core clock mux and reaches the top's core-domain registers along the tree that carries ``core_clk`` in the functional mode, and each partition through a gate that only ``scan_mode`` opens, at the partition's ``scan_clk`` pin (Specification, section Clocks). The partitions' ``core_clk`` pins take the ``core_clk`` port directly, so they are low in the shift mode. Its insertion in the shift mode is therefore that of the top's core registers plus the path from the ``scan_clk`` pin on the west edge to the mux. The strobe and ring domains of each level take it behind their own muxes, in a partition 25 to 40 ps ahead of its core registers on average at SS, and every scan chain hop between such roots has a lockup latch. Over the registers of both levels it spreads 90.0 ps at SS and 69.0 ps at FF in the layout of run 40, against the bar of 100 ps. In the shift mode every port is budgeted 2000 ps of input and output delay against the mean arrival of ``scan_clk``, with a minimum of 0.

``scan_clk`` must be held low in the functional mode, and ``core_clk``, ``ring_clk`` and the strobes in the shift mode: the clock muxes are plain multiplexers whose output edge moves by 7 to 12 ps when the unselected input toggles. ``scan_mode`` must change only while every clock of the block is stopped low, from at least 1 ns before the change to 1 ns after it, which is longer than any clock's insertion to the registers (under 700 ps at SS), and a power-on reset must follow the return to the functional mode. ``core_clk`` reaches the partitions' own clock muxes directly, so a ``core_clk`` edge near a change of ``scan_mode`` could pass a partition's mux as a runt.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
     - clears
   * - ``por_rst_n``
     - 96 ``core_clk`` cycles and 4 ``ring_clk`` cycles
     - ``core_clk``, ``ring_clk``
     - everything
   * - ``core_rst_n``
     - 96 ``core_clk`` cycles (``32 + 8 * WRITE_FIFO_DEPTH`` at the depth of 8)
     - ``core_clk``
     - the traffic state, after the write FIFO has drained
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_clk``
     - the ring's shift, update and holding registers

Each reset is asserted asynchronously and released through synchronizers in every clock domain that it reaches, so no order of release is required between them. The control flip-flops take their reset synchronously from those synchronizers, which is why the clocks must run for the minimum lengths. ``scan_mode`` must be 0, since while it is 1 every synchronized reset is held released.

A power-on bring-up runs as follows:

1. Assert all three resets with ``core_clk`` and ``ring_clk`` running, and hold ``por_rst_n`` for its minimum length.
2. Release ``por_rst_n`` and ``ring_rst_n``, and write ``trl`` and the trim codes of every channel over the ring. The core copies load on the update toggle while ``core_rst_n`` is still held.
3. Release ``core_rst_n``. The host ports stay at rest until the third ``core_clk`` edge after it rises.

If ``core_rst_n`` is released together with ``por_rst_n``, the host ports stay at rest until the fifth ``core_clk`` edge after the release. A trim code written over the ring reaches ``ch<c>_rd_trim`` once its channel has been idle for ``trl + 12`` cycles after the release, so the first READs of a channel may still use the reset code 16. The effect of each reset alone and the behaviour of the host ports through it are given in the Interface chapter (section Resets).

Register ring
-------------

The ring of one block is 292 bits long: the top segment of 64 bits and the four partition segments of 57 bits. The four blocks can be chained on the die by joining ``ring_so`` of one block to ``ring_si`` of the next, with ``ring_clk``, ``ring_rst_n``, ``ring_capture``, ``ring_shift`` and ``ring_update`` common to all four. An access to the chained ring is a capture, 1,168 shifts and, for a write, an update, about 11.7 us at 100 MHz. The block at the end of the chain shifts out first, and within each block the positions are those of the ring map in the Interface chapter (section Register ring).

The controls and ``ring_si`` are sampled on the rising edge of ``ring_clk``, and ``ring_so`` is driven by the last flip-flop of partition 3's segment, with no logic between. The hop from one block's ``ring_so`` to the next block's ``ring_si`` has the 2000 ps that the two 4000 ps budgets leave of the period for its wire and for the ``ring_clk`` skew between the two blocks. Its minimum delay of 0 at both ends means that the hop holds only if ``ring_clk`` reaches the receiving block's registers no later than the wire delay of the hop after it reaches the sending block's. Where the die's ``ring_clk`` tree cannot keep that, the chip should retime the hop, for example by a flip-flop on the falling edge.

Scan
----

The block has 36 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains ``8c`` to ``8c+7`` run through partition ``c``, and chains 32 to 35 hold the top's own flip-flops. The partitions' chains hold 1,349 or 1,350 flip-flops and the top's 1,787 each, with lockup latches where a chain passes from one clock root to another (Floorplan and power grid chapter, section Scan chains). Since release 1.5 each chain runs in the order of its level's clock tree, leaf by leaf and gate copy by gate copy, so the order of the flip-flops in a chain follows the tree and not the die. ``build/<level>/flow/reports/scan_chains.txt`` lists each chain's length, inversion and roots, and the netlists of the hand-off carry the connections. The kit's scan flip-flop has only an inverting output, so a chain of odd length delivers its input inverted.

For a shift, ``scan_mode`` and ``scan_en`` are held at 1 and ``scan_clk`` runs at up to 200 MHz. A full load takes 1,787 cycles, 8.9 us at 200 MHz. This release has no capture mode, so the chains serve shift and flush tests only. In the functional mode ``scan_mode`` and ``scan_en`` must be 0, the scan inputs have no effect, and each ``scan_out`` shows the last flip-flop of its chain.

Power
-----

The block runs from one supply of 0.63 V at SS, with ``VDD`` and ``VSS`` only. Its supply pins are its M7 straps, 0.544 um wide and 0.096 um apart, at a pitch of 10.8 um, which run upright over the whole height of the core: 35 for ``VDD`` and 36 for ``VSS``. Below them the strip has M5 and M6 straps at 5.4 um and M1 and M2 rails, and each partition joins the M7 straps from its own M6 supply pins (Floorplan and power grid chapter, section Top, Power grid). The chip's grid must join every M7 strap from M8.

The specification allows 3% of static IR drop per rail over the stack of levels, counting 3 mW for each SRAM. The project's own analysis feeds the block along the whole length of every M7 strap, and finds these drops on the workloads of the sign-off runs (run 13, Power integrity and physical checks chapter):

.. list-table::
   :header-rows: 1

   * - rail
     - partition copy, worst, both levels summed
     - top cells, worst
     - SRAMs, worst
   * - ``VDD``
     - 0.32%
     - 0.45%
     - 0.48%
   * - ``VSS``
     - 0.33%
     - 0.50%
     - 0.47%

The block thus uses at most 0.50% of the 3% on either rail, which leaves about 2.5% to the die's grid above M7 and to its feed. The drop along the M7 straps to the real feed points is the chip's, since the specification gives no bumps. The block draws 110.1 mW at TT on the sign-off workload, the four partitions included (run 12).

Routing layers
--------------

The partitions route on M2 to M6 and have their supply pins on M6. The top routes on M2 to M7 and has its supply pins on M7, so the block uses M1 to M7 over its whole area, and its abstract blocks those layers. M8 and M9 are left to the chip, for its grid and for wires that cross the block.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final layouts into ``build/handoff/<level>/``, reads every view back in the router, and writes ``build/handoff/MANIFEST.tsv``, which lists each file with its format, corner or mode, check and SHA-256. Every file but the GDS, the table and its CSV opens with a comment that names the make target and the commit that wrote it. The block's Liberty is its own timing model at its pins in the functional mode, written from the routed top with the partitions' views and the top's extracted wires, one corner a session, from the functional constraints without their ``set_driving_cell`` lines, so that the chip's timer adds its own drivers. Each data input has setup and hold checks against ``core_clk``, ``ring_clk`` or its lane's ``rd_dqs``, each register output has a clock-to-output arc, and the clock pins carry their insertion delay. The 16 forwarded write clocks ``ch<c>_wr_clk[l]`` carry only a negative-unate combinational arc from ``core_clk``, through the top's forwarded clock stages. With the partition's views of release 1.0 the model writer also gave them edge arcs that repeat that arc, as if a register launched them, and the views' script takes such arcs out, after checking that they equal the clock arc, so that the chip's timer propagates the core clock through these pins and times each lane against the generated clock that the chip defines there, as ``dte_func.sdc`` does. Even so, the view cannot time the write lanes at the chip (see Strobes and forwarded clocks above). The writer also leaves out paths that run from one output of a cell to another, such as a full adder's ``CON`` to ``SN``, so an input check could come out up to 11 ps too loose (``host1_req_valid`` at SS, run 20). The views' script therefore measures every data input's setup, hold, recovery and removal again in the same session and raises a table by its shortfall, logging each raise. ``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in`` have no arcs, since the functional mode holds them, so the shift mode must be timed on the block's netlist and parasitics. The model as written is kept beside each view as ``dte_<corner>_model.lib``. The kit's extraction rules hold one RC model, so the three SPEF files of a level carry the same parasitics. The strobe trim cell's views and the per-lane table ship with the block's views. The constraint files are shipped as the sign-off command reads them. They source its SDC helpers, which give ``at_mean_arrival``, so a timing run elsewhere must supply that procedure.

.. list-table::
   :header-rows: 1

   * - file under ``build/handoff/``
     - format
     - corner or mode
     - covered by
   * - ``dte_channel/dte_channel.gds``
     - GDS
     -
     - the sign-off command's ``drc`` and ``lvs`` of the partition
   * - ``dte_channel/dte_channel.lef``
     - LEF abstract
     -
     - the sign-off command's ``lvs`` of the top, which checks the partitions at their pins, and its ``macros``
   * - ``dte_channel/dte_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty
     - SS, TT, FF
     - the view-against-flat check, ``make check-views-dte_channel``
   * - ``dte_channel/dte_channel.v``
     - Verilog netlist
     -
     - the sign-off command's ``equiv`` and ``gatesim`` of the partition
   * - ``dte_channel/dte_channel_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SPEF
     - SS, TT, FF
     - the sign-off command's ``parasitics`` of the partition
   * - ``dte_channel/dte_channel_func.sdc``, ``dte_channel_shift.sdc``
     - SDC
     - func, shift
     - the sign-off command's ``sdc`` of the partition
   * - ``dte/dte.gds``
     - GDS, with the partitions' layouts and empty SRAM cells
     -
     - the sign-off command's ``drc`` and ``lvs`` of the top
   * - ``dte/dte.lef``
     - LEF abstract
     -
     - written from the routed top that ``drc`` and ``lvs`` check, and compared with the layout by no check
   * - ``dte/dte_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty
     - SS, TT, FF
     - the view-against-flat check, ``make check-views-dte``
   * - ``dte/dte.v``
     - Verilog netlist, instantiating ``dte_channel`` and ``fakeregfile_128x64``
     -
     - the sign-off command's ``equiv`` and ``gatesim`` of the top
   * - ``dte/dte_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SPEF of the top's own nets
     - SS, TT, FF
     - the sign-off command's ``parasitics`` of the top
   * - ``dte/dte_func.sdc``, ``dte_shift.sdc``
     - SDC
     - func, shift
     - the sign-off command's ``sdc`` of the top
   * - ``dte/dte_strobe_trim.lef``
     - LEF abstract
     -
     - ``make check-trim-views``
   * - ``dte/dte_strobe_trim_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty
     - SS, TT, FF
     - ``make check-trim-views``
   * - ``dte/dte_strobe_trim.sv``
     - behavioural model
     -
     - ``make check-trim-views``, and the testbench, which runs it on every strobe
   * - ``dte/hand_off_table.rst``, ``dte/lanes.csv``
     - per-lane table, reStructuredText and CSV
     - SS and FF
     - the lane measurement of ``make signoff-timing``, which fails on a lane outside its window

A flat timing run of the block reads ``dte.v`` with ``dte_channel.v`` linked under it, the top's SPEF and then the partition's SPEF once for each copy with the copy's instance name as path, as the Timing across the levels chapter describes.

Open items
----------

The release leaves this item open:

* The block's Liberty view leaves the write lanes untimed at the chip, and the chip takes them from the block's flat lane check and the Hand-off table (see Strobes and forwarded clocks above).
