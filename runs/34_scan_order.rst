Run 34: scan chains in the order of the tree
============================================

Run 33 found that the block's 36,374 scan hold cells came from margins, not from misses: the shift-mode repair's margins of 25 and 30 ps, set for the scan inputs from the ports, applied to every hop, and the functional repair checked the scan inputs too. This run rebuilt both levels with three changes, each at its own cause (Floorplan chapter, sections Scan chains and Cells):

- the clock tree stage builds the chains again once the gate copies and the tree stand, leaf by leaf and gate copy by gate copy;
- the shift-mode repair gives the chains' hops a margin of 10 ps, from the difference of up to 6.3 ps between the stage's estimate and the sign-off's extraction, and repairs the paths from the ports alone afterwards with their old margins;
- the functional constraints carry no hold check into a scan input, which ``make check-scan-mux`` proves from the kit's functions.

The flow is that of commit b1e2a51, before the ECO stage's hold cell removal of run 35. Both levels were built twice with the same logs, once in the working build and once through ``make final-dte_channel route-dte final-dte``, which then ran ``make scan-shift`` and ``make check-scan-fails``.

Results
-------

.. code-block:: text

   scan order: 8 chains of 1349 to 1350 flops, 5 lockup latches, 7 chain buffers removed, hops 8162 within a gate's cluster, 2490 within a leaf, 134 across leaves
   shift mode before repair: hold WNS -62.5 ps, TNS -1480.5 ps
   shift mode, chains repaired: hold WNS 10.9 ps, TNS 0.0 ps
   scan order: 4 chains of 1693 to 1694 flops, 1 lockup latches, 13 chain buffers removed, hops 0 within a gate's cluster, 6628 within a leaf, 143 across leaves
   shift mode before repair: hold WNS -16.9 ps, TNS -33.3 ps
   shift mode, chains repaired: hold WNS 16.4 ps, TNS 0.0 ps
   scan shift: PASS, 8 chains
   scan shift: PASS, 36 chains
   scan shift: the broken chain is found, as it must be

The partition's shift-mode repair inserted 214 hold cells on the chains and 202 on the paths from its ports, where release 1.4's inserted 5,790. The top's inserted 917 and 122, where release 1.4's inserted 5,994.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 32)
     - run 34
   * - hold cells, block
     - 43,712
     - 11,389
   * - hold cells on scan paths, partition and top
     - 7,189 and 7,618
     - 36 and 634
   * - hold cells on functional paths, partition and top
     - 733 and 4,358
     - 997 and 6,575
   * - placed standard cells, block
     - 192,467
     - 157,245
   * - scan hops under one gate copy, partition
     - 1,507 of 10,781
     - 8,162
   * - chain wire, partition and top
     - 11.7 and 14.4 mm
     - 31.1 and 11.7 mm
   * - least flip-flop hop slack at FF, sign-off's extraction, partition and top
     - +19.9 and +27.4 ps
     - +10.0 and +8.4 ps

On the final layouts at FF the sign-off's extraction reads the partition's hops at most 6.1 ps below the clock tree stage's estimate, so the margin of 10 ps holds there. At the top it reads some hops up to 32.2 ps below it, on hops whose neighbours the routing stages changed, while 99% of them lie within 5.4 ps. No hop misses at either level.

What went wrong on the way
--------------------------

The first two-pass shift-mode repair repaired the ports first and then took the exception off again with ``unset_path_exceptions -hold -from`` the registers. That also took the constraints' own exception from the registers to the scan flops' data inputs, so the second pass padded those, 402 hold cells in the partition and 1,904 at the top, and the top's shift-mode setup at the clock tree stage fell to -167.7 ps. The repair now runs the hops first and adds the ports' exception last, never taking one out.

The top's functional hold cells rose by 2,217, most of them put in by the repair on the global routes (3,529 against 2,093). That stage's setup repair now reaches its margin (+25.3 ps from -97.6 ps, where release 1.4's stopped at -4.1 ps from -134.5 ps), and whether the cells that it made faster account for the added hold cells was not traced.

Not run
-------

The sign-off was not run on these layouts. The top's flow was changed again before it, by the ECO stage's hold cell removal, and run 35 signs off the result. ``make check-floorplan`` was stopped by that change before it reported, and runs in run 35.
