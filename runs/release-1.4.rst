Release 1.4
===========

Release 1.4 is commit 0846bb4: a new run of both levels from RTL, with the
outline, floorplan and flow of release 1.3. Release 1.3's counter loads and
``MASKED`` rule stand in the RTL and bench themselves, and four faults are
mended: stale refill data after 16 core resets, merges counted for ADDs
that were never applied, four update credits a slice, and memory setup and
hold checks without their 10% derate. Its figures come from one build of
that commit, made from a clean clone with an empty build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS="--record -j 12"

The flow ran with its pinned eight threads and sign-off with twelve cores.
The build ran from 05:21 to 06:26 UTC on 2026-12-23 (1 h 05 min). An
earlier clean-clone build of commit 581cad3 signed both levels off but
failed flat timing's clock arrival at FF, which led to commit 0846bb4
(``runs/engine-40-41.rst``).

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slice from RTL to GDS, sign-off with ``--record``
     - SIGNOFF PASS pws_slice, 27 checks
   * - top from RTL to GDS on the slice's views from sign-off's
       extraction, sign-off with ``--record``
     - SIGNOFF PASS pws_engine, 28 checks
   * - four-state reset check on the RTL; scan shift through every chain
       of both routed netlists
     - pass; pass
   * - project checks: flat timing, idle power, figures
     - FLAT PASS in all four sessions, clock arrival within 15 ps at SS and
       FF; POWER PASS (13.6%); FIGURES FAIL on repair buffers 9,931
       (pending, as in releases 1.2 and 1.3), so ``make signoff`` ended
       with an error; the bad-input cases of flat timing failed as they
       must
   * - hand-off views and view timing
     - views written; VIEW FAIL on ``snp_rsp_ready``, whose setup at SS the
       top's view reads 5.2 ps better than the netlists against a limit of
       5 ps, so ``make views`` ended with an error; every other port bit is
       within the limits at SS, FF and TT, ``s_axi_wdata`` included; the
       check's bad-input case failed as it must
   * - ``.ci/run`` (``make test``) in another clean clone of 0846bb4,
       with an empty home folder
     - 8 passed, 0 failed, 11 min 35 s
   * - ``signoff run signoff/pws_slice.toml --release -j 5``
     - SIGNOFF PASS pws_slice, 28 checks, 06:27 to 06:46
   * - ``signoff run signoff/pws_engine.toml --release -j 12``
     - SIGNOFF PASS pws_engine, 29 checks, 06:47 to 07:33

Verdicts
--------

::

   SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pws_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first two are the build's runs with ``--record``, the last two the
release runs after it in the same clone, one after the other. The lock
check is not applicable in a clean clone, which has no locked copy. Every check's line is in ``runs/signoff-pws_slice.txt`` and
``runs/signoff-pws_engine.txt``; flat timing is in
``runs/flat-timing-release-1.4.txt`` and view timing in
``runs/view-timing-release-1.4.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - slice setup at SS, hold at FF (ps)
     - +12.3, +12.5
     - +21.2, +12.9
   * - top setup at SS, hold at FF (ps)
     - +21.9, +10.6
     - +17.0, +15.6
   * - flat setup at SS, hold at FF (ps)
     - +11.3, +12.5
     - +20.9, +12.9
   * - clock arrival against the top's core registers at SS and FF (ps)
     - AXI +14.7 at SS
     - slices -12.3 to +9.2, AXI -2.2 and +1.1
   * - top cells after synthesis, placed
     - 23,905, 35,806
     - 36,689, 49,883
   * - repair buffers at the top
     - 9,751
     - 9,931
   * - idle power, share of full load
     - 4.31 of 40.86 mW, 10.6%
     - 5.68 of 41.76 mW, 13.6%
   * - engine coverage, lines and branches
     - 99.7%, 99.2%
     - 99.6%, 98.6%
   * - engine mutants, all and control
     - 93.3%, 90%
     - 96.7%, 90%
   * - update rates, hot word and random words (updates a cycle)
     - 0.800, 1.62 (bench before the mend)
     - 1.000, 2.000

What was not run
----------------

* The slice budgets (``make port-context``) and the power breakdown by
  group (``make power-breakdown``) were not run on release 1.4.
* The view timing miss on ``snp_rsp_ready`` was not analysed further. The
  input drives the enables of the snoop response output and its queue; the
  view's single arc reads it 5.2 ps better at SS, 1.6 ps at TT and 0.2 ps at
  FF. Integrators should time that bit against the netlists and SPEF.
* The generation's guarantee was tested with answers of up to 16 generations
  held at once and over up to about forty core resets in one run; ages
  beyond their 255-reset saturation were not simulated.
