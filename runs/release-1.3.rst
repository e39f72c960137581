Release 1.3
===========

Release 1.3 is commit 7799a8c: release 1.2 with the functional ECO of
``runs/eco-1.rst``. Its figures come from one build of that commit, made
from a clean clone with an empty build folder:

.. code-block:: sh

   git clone <repository> release && cd release
   make -k signoff views SIGNOFF_FLAGS="--record -j 12"

The flow ran with its pinned eight threads and sign-off with twelve cores.
The build ran from 11:37 to 12:40 UTC on 2026-12-22 (1 h 03 min);
the two release runs followed it, side by side. An earlier
clean-clone build of commit 9e4398e was stopped at the top's ECO, because
that commit lacked the buffers of the top's write data and strobes
(commit 5b063fa); its slice, release 1.2's rebuild and the slice's ECO had
passed as below.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.2 rebuilt, final DEFs against ``runs/release-1.2.sha256``
     - both OK
   * - slice ECO, sign-off with ``--record``
     - SIGNOFF PASS pws_slice-eco1, 28 checks
   * - top ECO, sign-off with ``--record``
     - SIGNOFF PASS pws_engine-eco1, 29 checks
   * - four-state reset check on the patched RTL; scan shift through every chain
     - pass; pass
   * - project checks: flat timing, idle power, figures
     - FLAT PASS in all four sessions; POWER PASS (10.6%); FIGURES FAIL on
       repair buffers 9,751 (pending, as in release 1.2), so ``make
       signoff`` ended with an error
   * - hand-off views and view timing
     - views written; VIEW FAIL on ``s_axi_wdata`` (4 misses, up to 24.7 ps
       pessimistic for setup and 19.1 ps optimistic for hold at SS), so
       ``make views`` ended with an error; the check's bad-input case
       failed as it must
   * - ``signoff run signoff/pws_slice-eco1.toml --release -j 3``
     - SIGNOFF PASS pws_slice-eco1, 29 checks, ended 14:56
   * - ``signoff run signoff/pws_engine-eco1.toml --release -j 12``
     - SIGNOFF PASS pws_engine-eco1, 30 checks, ended 15:08

Verdicts
--------

::

   SIGNOFF PASS pws_slice-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pws_engine-eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS pws_slice-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_engine-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The first two are the build's runs with ``--record``, the last two the
release runs after it, both started at 14:26 in the same clone. The lock
check is not applicable in a clean clone, which has no locked copy.

Every check's line is in ``runs/signoff-pws_slice-eco1.txt`` and
``runs/signoff-pws_engine-eco1.txt``.

What was not run
----------------

* Release 1.2's own sign-off of each level (``make signoff-slice
  signoff-engine``) is not part of the chain. Its rebuilt slice was signed
  off whole in the working tree before the ECO (run slice-36r3, SIGNOFF PASS
  with 29 checks), and its top was not signed off again on this machine;
  both final DEFs are the release's by the hash check.
* The hashes in ``runs/release-1.2.sha256`` were taken from this machine's
  rebuild of release 1.2, since the release build of 8edc6af kept no hash.
  The layout pictures drawn from the rebuilt DEFs equal the committed
  pictures of release 1.2 (``runs/pws_engine.png``, ``runs/pws_slice.png``)
  byte for byte, and the slice's recorded figures equal release 1.2's.
* The added write data registers are not on a scan chain, so the scan
  shift, which passes through every chain, does not reach them; they are
  29 of the top's 8,183 registers.
