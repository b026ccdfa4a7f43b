Run 06: testbench on the RTL
============================

``signoff run signoff/dte.toml --only lock,design,bench -j 4``, with the bench written from the Interface chapter.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        33 of 33 items passed, 50 s
   figures: bench_cycles_per_tile=16 bench_read_latency_cycles=6.98

The 12 runs take 12 s together. The first runs on the RTL found these faults, each fixed at its cause:

.. list-table::
   :header-rows: 1

   * - run
     - seen
     - cause and fix
   * - ``resets``
     - a ring capture 78.5 ns after a ring reset returned a count more than 130 ns old
     - the ring reset also cleared the ring side of the status handshake while the core side kept its state, so the first load after the release carried an old snapshot; the handshake's ring side now resets with power-on reset only
   * - ``errors``, ``random`` (mutants' reading of the RTL)
     - trailers showed corrected words as clean when the RTL was read by another front end
     - a part-select at a variable offset as an assignment target, which that reader turned into a shift with a negative offset; rewritten as a loop over fixed slices
   * - ``core_reset``
     - WRITE commands after the synchronized core reset
     - intended since review row M1 (the write FIFO drains before the clear); the bench was brought to the new rule
   * - ``core_reset``
     - a READ launched on the edge of the synchronized assertion
     - the rule did not say which edge; the Interface chapter now lets a READ leave on that edge and none after it

The workload converts and restores a range of 64 tiles at ``tRL = 16`` with no host traffic, at 16.00 cycles a tile. The latency run puts the strobe edge just after a core edge and measures 6.98 cycles from the strobe edge at the pins to the first data flit, against the bound of 9. Gate-level simulation was not run by the sign-off command. Own gate-level runs of the synthesized netlists failed on walker writes and on read data in run ``random``, and are not yet diagnosed (listed in ``signoff/pending``).
