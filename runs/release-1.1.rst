Release 1.1
===========

Release 1.1 is commit e622343. Its figures come from one build of that
commit, made from a clean clone with an empty build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS=--record

The flow ran with its pinned eight threads. A first start with
``SIGNOFF_FLAGS="--record --release"`` built the slice to GDS (12:47 to
12:54 UTC on 2026-12-21) and stopped at the sign-off command, which takes
``--record`` only in a run of its own; the run above went on from that
slice database, whose inputs had not changed, and ended at 15:11 UTC.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice: synthesis to GDS, whole sign-off
     - ``SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``; every recorded figure
       equal to release 1.0's
   * - slice views for the top, from the sign-off run's extraction, one
       corner a run
     - written
   * - top: synthesis to GDS on those views, whole sign-off
     - ``SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults, record``; the final DEF is byte for byte
       that of run engine-29, built in the working tree at four flow
       threads
   * - project checks (``make checks``): four-state reset check, flat
       timing, its bad inputs, idle power, figures
     - four-state reset check BENCH PASS; flat timing FLAT PASS in all four
       sessions (setup +35.1 ps at SS, hold +13.1 ps at FF, slices' clock
       arrival -10.4 to -0.3 ps at SS and +1.3 to +11.4 ps at FF against
       15 ps); flat timing's bad inputs all stop it; idle power POWER PASS,
       13.2% (9.95 of 75.66 mW); figures FIGURES PASS (SLVT 4.7% of the
       engine, spine 50.22 um, channels 11.772 um, static drop 1.80% of the
       2.5% summed over both levels)
   * - hand-off views (``make views``): GDS, LEF, Liberty at SS, TT and FF
       for both levels, netlists, SPEF, SDC per mode; view timing against
       the netlists and its bad input
     - written; VIEW PASS at SS, FF and TT (view less netlist slack within
       -3.9 and +4.0 ps at every port bit); the fast view read at SS fails
       as it must

``lock`` is not applicable in a clean clone, which has no locked copy to
compare with; in the working tree the lock check passes. ``--record``
wrote the figures of both runs to ``runs/signoff.csv`` (committed after
e622343), so the ``record`` check compared nothing.

What was not run
----------------

* ``signoff run --release`` within ``make signoff``, since the sign-off
  command takes ``--record`` only in a run of its own; the release runs on
  the same build folder, after the record was committed, are in the
  section below.
* ``make scan-shift-engine``: the scan shift through every chain was
  simulated on the placed netlists of release 1.0 only. The scan stitching
  and the netlists before the clock tree are the same in release 1.1.

Release runs
------------

With the record committed (commit 59f90d0), the sign-off command ran once
more on each level of the same build folder with the release bars, which
fail on any open item and compare the figures with ``runs/signoff.csv``
(14:58 to 17:10 UTC, eight cores each, the two side by side for
16 minutes):

.. code-block:: sh

   signoff run signoff/pws_slice.toml --release -j 8 --out build/signoff_release/pws_slice
   signoff run signoff/pws_engine.toml --release -j 8 --out build/signoff_release/pws_engine

.. code-block:: text

   SIGNOFF PASS pws_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``record`` check passed in both: every figure lies within the record's
bounds. ``signoff/pending`` is empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check's line is in ``runs/signoff-pws_slice.txt`` and
``runs/signoff-pws_engine.txt``, flat timing in
``runs/flat-timing-engine-29.txt`` (the release build's report is the same
file byte for byte; beside the first assembly in
``runs/flat-compare-engine-22-29.txt``) and the view timing in
``runs/view-timing-engine-29.txt``.
