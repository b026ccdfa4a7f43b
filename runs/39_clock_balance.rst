Run 39: the top's clock balance on global routes
================================================

The layouts of run 37 missed two targets of the flat timing across the levels: the core clock spread 111.2 ps at SS over every sink of the block, and the scan clock 145.7 ps over the registers of both levels in the shift mode, against 100 ps each. Both were listed in ``signoff/pending`` with their figures (commit 0c0ae9a). The partition is that of run 37 throughout; only the top was laid out again, three times. Its flow ran about 12 minutes a layout, 4 threads.

Cause
-----

The flat sessions of the project (``scripts/signoff/timing_session.tcl`` with a probe script of this run, not committed) were run on run 37's sign-off files, and the same clock nodes were read in the router on the top's clock tree database with the placement's estimate and with the parasitics of a global route:

.. code-block:: text

                                    placement  global   flat, func SS
   top root output                    318.0     322.2     318.1
   first level buffer input           332.7     352.6     350.2   slew 51.6 / 96.9 / 100.8 ps
   top's registers, mean              470.9     502.7     493.6
   partition core_clk pins            243.9 to 246.7   237.0 to 249.7   227.2 to 243.6

The placement's estimate takes the top root's net along its Steiner tree; the router takes it around the SRAMs on M6 and M7, up to 32 um north of the root and back, and the estimate read the top's registers 22.7 ps early, 17.5 ps of it on that net. It also read two partitions' pins 13 to 16 ps late. The global routes read the top's registers against the partitions' pins within 1.3 ps of the flat figure. The partition's own insertion from its pin is 225.4 ps on average in its routed report, against the setting's 223 ps, which also carried corrections of 9 and 8 ps for the estimate and the shift mode, so the stale figure was a small part of the miss.

In the shift mode the top's 131 ring-tree registers came at 709 to 716 ps, 96 ps behind the rest of the top: from the top root's output the ring's path runs through the ring's scan gate (``ICGx1``, with an 80 ps edge at its clock pin from the root's long net), the ring's clock mux (80 ps into two ``BUFx24``) and the ring's own tree of four levels, 274 ps in all, where the top's tree below its root takes 174 ps.

Changes
-------

Commit 0c0ae9a, with the flow rule of commit eef9333:

- every balance step of the top's tree stage reads the clock nets on global routes
- the partition's insertion in both modes is read from the routed partition (``flow/common/insertion.tcl``): 225.4 ps from ``core_clk`` and 267.3 ps from ``scan_clk`` at SS, 41.9 ps apart where the setting had 48 ps
- the top's registers aim 15 ps behind the partitions' on the global routes, the partitions' shift-mode lag aims at 30 ps, and the lanes 17 ps behind the top
- the ring's scan gate goes onto the net of the top's tree that the shift mode's arrivals, read in the stage by case analysis, put nearest the top's core registers
- a round of the partitions' core pin cells that leaves the pins no closer is taken back

Layouts
-------

Flat figures of the flow's final top, with the sign-off's extraction of its final DEF and the partition's sign-off files (``make timing-dte-tree timing-dte-slack`` with those inputs):

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - top after the ECO
     - core clock spread SS / FF
     - scan clock spread SS / FF
     - flat setup, func SS
     - found
   * - a
     - as listed, ``top_lag`` 5
     - +8.3
     - 76.1 / 60.6
     - 95.8 / 73.7
     - -1.1 ps, ``host2_req_data[29]``
     - the top's registers 4 ps ahead of the partitions' flat where the global routes put them 1.8 ps behind the aim of 5 ps; the ring's gate ahead of the delay buffers read 38 ps ahead of the top's core registers against a predicted 10.5 ps, since its own wire and edge changed; the partition whose scan pin had no delay cell ran 8.5 ps longer after its pin than the others
   * - b
     - a delay cell at every scan pin; the last delay buffer's flavor chosen by the global routes; ``top_lag`` 8
     - -12.3, stopped
     -
     -
     -
     - seven delay stages ahead of the partitions' root (core pins 278.5 ps on the global routes, bar 280 ps flat); the same setting read 6.7 ps apart on two global routes in a row, below the flavors' step; setup -13.5 ps from ``u_channel2/req_host_ready`` through four hold cells
   * - c
     - as a, with the three best ring taps tried and measured, and ``top_lag`` 15
     - +9.9
     - 71.9 / 62.9
     - 90.0 / 69.0
     - +3.6 ps, write lane; hold +6.5 ps
     - every flat figure within its bar; the layout signed off below

Setup slacks after the ECO are the flow's, in ps at SS on the sign-off's extraction, with the write lanes left out. Layout c's tree stage put the ring's gate on the net ahead of the top's delay buffers (6.8 ps ahead of the aim in the stage, after trying the first delay buffer's output, 23.4 ps behind), one ``BUFx4f`` on each partition's ``core_clk`` pin, four delay stages ahead of the partitions' root and three ahead of the top's root. Flat, the top's registers stand 8 ps ahead of the partitions' on average, against 14 ps behind on the global routes at the end of the balance: the global routes read the top 22 ps later against the partitions than the flat timing, where on run 37's tree they had read it 1.3 ps later and on layout a 7 ps later. The aim carries no correction for that. In the shift mode the top's ring-tree registers stand at 539.5 to 541.8 ps flat, 15.8 ps ahead of the top's core registers (556.3 ps on average), and the lane flip-flops 9 to 17 ps behind the top's registers in the functional mode.
