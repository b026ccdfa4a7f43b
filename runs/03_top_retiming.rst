Run 03: top retiming
====================

The top's host output register became two flits deep, so ``rsp_ready`` only moves a pointer. Command outcomes of the lock table are worked out per channel in parallel, the walker keeps its tile addresses and flags in registers, and the crossbar registers the incoming words before the rotation. With the partitions as black boxes:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - worst slack
     - TNS
   * - before, aiming at the whole period
     - 29,931
     - 6,661
     - -53.0 ps
     - -5,544 ps
   * - after, aiming at the whole period
     - 30,082
     - 6,399
     - -14.7 ps
     - -40 ps
   * - after, aiming at 90% (project setting)
     - 30,731
     - 6,399
     - +75.7 ps
     - 0

The top is 30,731 cells against the specification's estimate of 17,000. The host ports take 3,330 cells each, the crossbar 7,028, the lock table 5,188 and the walker 3,715. No function was cut to reach the estimate, and the gap is listed as open.
