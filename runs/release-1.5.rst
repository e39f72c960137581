Release 1.5
===========

Release 1.5 is commit fc6a6ae. It mends one fault of the refill generation:
when a core reset found all 15 other generation values owed, release 1.4
took the oldest value and forgot its count, so an answer still owed to that
value's earlier use was installed as another word's data. The generation
is now held after every core reset until some value has nothing owed, and a
reset of both domains at once clears the counts as a power-up reset
(``doc/interface.rst``, sections Refills and Resets).

Only the top's RTL changed, in ``eng_generation`` and ``eng_host_if``. The
slice's RTL, constraints and flow are those of release 1.4, and its layout
came out the same. Both levels were built from a clean clone with an empty
build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS="--record -j 12"

The flow ran with its pinned eight threads and sign-off with twelve cores,
from 09:21 to 10:17 UTC on 2026-12-23 (56 min).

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
     - FLAT PASS in all four sessions, clock arrival within 12.2 ps at SS
       and FF; POWER PASS (12.7%); FIGURES FAIL on repair buffers 9,913
       (pending, as since release 1.2), so ``make signoff`` ended with an
       error; the bad-input cases of flat timing failed as they must
   * - hand-off views and view timing
     - views written; VIEW PASS, ``snp_rsp_ready`` within 0.2 ps at every
       corner; the check's bad-input case failed as it must
   * - ``.ci/run`` (``make test``) in another clean clone of fc6a6ae, with
       an empty home folder
     - 8 passed, 0 failed, 11 min 43 s
   * - ``signoff run signoff/pws_slice.toml --release -j 6``
     - SIGNOFF PASS pws_slice, 28 checks, 10:36 to 10:49
   * - ``signoff run signoff/pws_engine.toml --release -j 12``
     - SIGNOFF PASS pws_engine, 29 checks, 13:27 to 14:04

Verdicts
--------

::

   SIGNOFF PASS pws_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pws_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first two are the build's runs with ``--record``, the last two the
release runs after it in the same clone. The lock check is not applicable
in a clean clone, which has no locked copy. Every check's line is in
``runs/signoff-pws_slice.txt`` and ``runs/signoff-pws_engine.txt``; flat
timing is in ``runs/flat-timing-release-1.5.txt`` and view timing in
``runs/view-timing-release-1.5.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - slice setup at SS, hold at FF (ps)
     - +21.2, +12.9
     - +21.2, +12.9
   * - top setup at SS, hold at FF (ps)
     - +17.0, +15.6
     - +28.4, +14.0
   * - flat setup at SS, hold at FF (ps)
     - +20.9, +12.9
     - +20.9, +12.9
   * - clock arrival against the top's core registers at SS and FF (ps)
     - slices -12.3 to +9.2, AXI -2.2 and +1.1
     - slices -10.8 at SS and -12.2 at FF at worst, AXI -2.0 and -6.4
   * - top cells after synthesis, at sign-off, placed
     - 36,689, 36,677, 49,883
     - 34,881, 34,861, 47,768
   * - repair buffers at the top
     - 9,931
     - 9,913
   * - idle power, share of full load
     - 5.68 of 41.76 mW, 13.6%
     - 5.24 of 41.31 mW, 12.7%
   * - engine coverage, lines and branches
     - 99.6%, 98.6%
     - 99.7%, 99.2%
   * - engine mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90%
   * - view timing
     - FAIL, ``snp_rsp_ready`` +5.2 ps at SS
     - PASS

The flat worst setup path lies inside a slice, whose layout is unchanged.
The worst flat hold path at SS now runs from ``rfd_id`` to a count of owed
requests (+25.5 ps). The view timing of ``snp_rsp_ready`` was not changed
on purpose; the new top layout reads it within 0.2 ps, so release 1.4's
miss depended on that layout and its cause was not found.

What was not run
----------------

* The slice budgets (``make port-context``) and the power breakdown by
  group (``make power-breakdown``) were not run on release 1.4 or 1.5.
* The bench gaps of the reset rules are listed in ``doc/verification.rst``,
  section Gaps.
