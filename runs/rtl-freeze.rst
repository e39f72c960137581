RTL freeze
==========

The RTL is frozen as of commit e734919. From there on, a change to ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit message.

The first full pass through both levels called for three changes, all made
before the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ccb84c1
     - the refill request output empties on ``reset_pending``, the edge that
       steps the generation
     - the ``reset`` run caught a request taken at the fourth edge after
       ``rst_n`` fell with the new generation; a directed test now covers
       each of the first four edges
   * - c1daf72
     - each column registers the broadcast buses once before its queues
     - each bus bit fanned out to 32 queue entries along the spine
       (``runs/engine-20-spine.rst``)
   * - e734919
     - the columns' broadcast data registers sit behind one clock gate per
       stream
     - idle standard-cell power read 16.2% of full load against 15%
       (``runs/engine-21-signoff.rst``)

At the freeze the bench passes all nine runs in the simulator and under
sign-off at both levels, with coverage and mutants above their bars, and
the four-state reset check passes. Coverage joined CI with the freeze.
