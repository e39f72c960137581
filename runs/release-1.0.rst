Release 1.0
===========

Release 1.0 is commit 1fd4ec6. Its figures come from one build of that
commit, made from a clean clone with an empty build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS=--record

``-k`` lets ``make views`` follow the sign-off runs although the project's
own checks at the end of ``make signoff`` fail (flat timing's clock
arrival, below). The flow ran with its pinned eight threads. The build took
125 minutes of make (08:15 to 10:20 UTC on 2026-12-21).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice: synthesis to GDS (run slice-18 again), whole sign-off
     - ``SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
   * - slice views for the top, from the sign-off run's extraction, one
       corner a run
     - written, no parasitics warning
   * - top: synthesis to GDS on those views (run engine-23 again), whole
       sign-off
     - ``SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``
   * - project checks (``make checks``): flat timing, its bad inputs,
       idle power, figures; four-state reset check; scan shift
     - four-state reset check BENCH PASS; flat timing FLAT FAIL in all four
       sessions on clock arrival alone (setup +17.5 ps at SS, hold +13.1 ps
       at FF, offsets up to +16.5 ps at SS and +19.1 ps at FF against 15 ps);
       flat timing's bad inputs all stop it; idle power POWER PASS, 13.2%;
       figures FIGURES PASS (SLVT 5.6% of the engine, spine 50.22 um,
       channels 11.772 um)
   * - hand-off views (``make views``): GDS, LEF, Liberty at SS, TT and FF
       for both levels, netlists, SPEF, SDC per mode; view timing against
       the netlists and its bad input
     - written; VIEW PASS at SS, FF and TT (view less netlist slack within
       -2.9 and +2.7 ps at every port bit); the fast view read at SS fails
       as it must

``lock`` is not applicable in a clean clone, which has no locked copy to
compare with; in the working tree the lock check passes (``make test``).
``--record`` wrote the figures of both runs to ``runs/signoff.csv``, so the
``record`` check compared nothing. The slice and top netlists and the
slice's views are byte for byte those of runs slice-18 and engine-23, built
incrementally in the working tree before.

What was not run
----------------

* ``signoff run --release`` on either level: ``signoff/pending`` holds the
  open clock-arrival item, which the release bars refuse.
* The bench tests added after the release commit (commit 6aebb17 and its
  refactor) ran in ``--only bench,coverage,mutants`` and ``--only gatesim``
  runs on the release netlists, not in these whole runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check's line is in ``runs/signoff-pws_slice.txt`` and
``runs/signoff-pws_engine.txt``, flat timing in
``runs/flat-timing-engine-23.txt`` (beside the first assembly in
``runs/flat-compare-engine-22-23.txt``) and the view timing in
``runs/view-timing-engine-23.txt``.

After the build, ``make scan-shift-engine`` in the same folder shifted a
pattern through the four chains of the placed slice and the nine chains of
the placed top (SCAN SHIFT PASS at both levels, and each fails with a chain
link cut, as it must). It reads the placed netlists.
