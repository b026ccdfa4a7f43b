Run 05: protocol models
=======================

``make model``, 4 threads, run before the RTL of the lock table and walker was trusted. Details are in the Protocol model chapter.

.. list-table::
   :header-rows: 1

   * - model
     - budget
     - states
     - time
     - result
   * - message
     - 4 accesses, 4 commands, 2 core resets
     - 6,018,459
     - 73 s
     - pass
   * - pipeline
     - 2 accesses, 3 commands
     - 861,998
     - 134 s
     - pass
   * - pipeline, order case
     - 1 access, 4 commands
     - 320,218
     - 53 s
     - pass

The message model found that a core reset cleared the write FIFO after its writes had been answered, so an answered write could be lost (review row M1). The rule was changed: a core reset drains the write FIFO before it clears traffic, and the model then passed. The pipeline model showed that conversions follow the order of drain ends, not of FLUSH_DONE (row M2). Four deliberately faulty copies of the models (an access allowed while DRAINING in each model, a FLUSH_DONE snapshot that misses same-cycle accesses, and the old reset rule) were each caught.

Neither model checks timing: walker priority, the 256-cycle rule and ``tRL`` are replaced by a free choice of the next event. The pipeline model leaves out core reset, EXIT and responses, which the message model covers at message level. Deadlock is checked in the message model only.
