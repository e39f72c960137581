Release 1.2
===========

Release 1.2 is commit 8edc6af. Its figures come from one build of that
commit, made from a clean clone with an empty build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS="--record -j 12"

The flow ran with its pinned eight threads, and sign-off with twelve
cores; the build ran from 01:21 to 03:24 UTC on 2026-12-22 (2 h 03 min),
while the release run of the slice shared the machine for an hour of it.
The final DEFs of both levels are byte for byte those of runs slice-36 and
engine-38, built in the working tree, and of the earlier build of ebf7cbf
(below), so the records of those runs
(``runs/slice-30-clock-gating.rst``, ``runs/engine-30-repair-buffers.rst``,
``runs/engine-32-clock-alignment.rst``) hold for this build. Between
ebf7cbf and 8edc6af no RTL, constraint or layout script changed: the view
script (commit 3ba2435), the report scripts, which now share the engine
reader's report writing, the module breakdown script, the pending list and
the records did.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice: synthesis to GDS, whole sign-off with ``--record``
     - ``SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
   * - slice views for the top, from the sign-off run's extraction, one
       corner a run, with the registers' insertion at five clock slews
     - written
   * - top: synthesis to GDS on those views, whole sign-off with
       ``--record``
     - ``SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults, record``, after 83 minutes, most of them in DRC
   * - cross-check of the bench (``make xcheck``)
     - BENCH PASS
   * - scan shift through every chain of both levels' routed netlists, and
       its cut chain
     - SCAN SHIFT PASS at both levels: the slice's four chains (1,203 to
       1,204 flops), the top's chains 0 to 7 (5,821 and 5,822 flops through
       a slice each) and chain 8 (75 flops); with a chain link cut the shift
       fails at each level, as it must
   * - project checks (``make checks``): flat timing, its bad inputs, idle
       power, figures
     - flat timing FLAT PASS in all four sessions (setup +22.2 ps at SS,
       hold +11.5 ps at FF, slices' clock arrival -7.3 to -3.5 ps at SS and
       -4.2 to +6.6 ps at FF, AXI registers -4.9 and -10.6 ps, against 15
       ps); its bad inputs all stop it; idle power POWER PASS (40.80 mW at
       full load, 4.29 mW idle, 10.5%); figures FIGURES FAIL on the top's
       repair buffers (9,751 against 6,000), every other figure met (SLVT
       3.2% of the engine, channels 11.772 um, static drop 1.69% of 2.5%)
   * - hand-off views (``make views``) and view timing against the
       netlists
     - the hand-off set written in ``build/handoff``; VIEW PASS at SS, FF
       and TT (view less netlist slack within -5.8 and +5.0 ps at every port
       bit); the fast view read at SS fails as it must

The flat timing report and the view timing report of this build are, but
for the build paths they name, line for line ``runs/flat-timing-engine-38.txt``
and ``runs/view-timing-release-1.2.txt``.

``lock`` is not applicable in a clean clone, which has no locked copy to
compare with; in the working tree the lock check passes. ``--record``
wrote the figures of both runs to ``runs/signoff.csv`` (a recording run
compares nothing, hence ``record`` not applicable). They equal, figure for
figure, those that the earlier build of ebf7cbf recorded and commits
847da5a and 10d6a26 committed: the clone's ``runs/signoff.csv`` was
unchanged after the build, so no new record commit was needed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check's line is in ``runs/signoff-pws_slice.txt`` and
``runs/signoff-pws_engine.txt``.

``make signoff`` ended with an error, on the figures check's miss, which
the README lists; ``make views`` passed.

Power by group
--------------

``make power-breakdown`` on engine-38, whose final DEFs the release build
reproduced, in the idle-power check's windows (mW, typical corner; release
1.1 in brackets, from ``runs/breakdown-release-1.1.rst``):

.. list-table::
   :header-rows: 1

   * - Group
     - Top, load
     - Eight slices, load
     - Engine, load
     - Engine, idle
   * - clock network
     - 2.723 (3.732)
     - 12.978 (17.947)
     - 15.701 (21.679)
     - 2.285 (3.458)
   * - clock gates
     - 0.204 (0.025)
     - 1.528 (0)
     - 1.731 (0.025)
     - 0.134 (0.009)
   * - registers
     - 2.501 (6.617)
     - 15.244 (38.827)
     - 17.745 (45.444)
     - 1.737 (6.267)
   * - repair buffers
     - 1.353 (1.508)
     - 1.548 (3.707)
     - 2.901 (5.215)
     - 0.050 (0.064)
   * - port buffers and other logic
     - 0.610 (0.541)
     - 2.112 (2.756)
     - 2.722 (3.297)
     - 0.080 (0.156)
   * - standard cells
     - 7.391 (12.421)
     - 33.410 (63.237)
     - 40.801 (75.659)
     - 4.285 (9.954)

Leakage is 0.138 mW of the load figure (0.212 in release 1.1).

Release runs
------------

With the record committed, the sign-off command ran once more on each level
of the same build folder, from the same clone of 8edc6af, with the release
bars, which fail on any open item and compare the figures with
``runs/signoff.csv``:

.. code-block:: sh

   signoff run signoff/pws_slice.toml --release -j 4 --out build/signoff_release/pws_slice
   signoff run signoff/pws_engine.toml --release -j 12 --out build/signoff_release/pws_engine

.. code-block:: text

   SIGNOFF PASS pws_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``record`` check passed in both: every figure lies within the record's
bounds. The pending row ``repair_buffers`` belongs to the project's figures
check, not to the command, so the release runs do not read it.

The earlier build of ebf7cbf
----------------------------

The same command on a clean clone of ebf7cbf, from 21:45 to 23:58 UTC on
2026-12-21, gave the same final DEFs, the same sign-off verdicts and
figures (its ``--record`` wrote the rows of commits 847da5a and 10d6a26),
and release runs that passed at both levels (28 and 29 checks). Its
``make views`` stopped at the top's abstract: the view script, which the
top's views share with the slice's, stopped on the new insertion table with
two clocks. Commit 3ba2435 mends the script, and the build of 8edc6af above
is the clean-clone build that includes it.

CI
--

``.ci/run`` on a clean clone of 8edc6af, with an empty home and build
folder, while the release run of the top shared the machine: ``8 passed, 0
failed`` in 19 min 41 s.

What was not run
----------------

* No bench test was added or changed: the bench is locked for this release.
* The power breakdown by group (above) was run on engine-38 in the working
  tree, not again on this build; the final DEFs are the same.
