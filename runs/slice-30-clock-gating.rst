slice-30 to slice-36: clock gates in the slice
==============================================

The breakdown of release 1.1 (``runs/breakdown-release-1.1.rst``) put 62%
of the slice's power in its registers and 29% in the tree that clocks them,
with no register behind a clock gate, and its starting utilization at 54.5%
against the 53% that set the outline. Both point at the registers that hold
their value through a multiplexer on most cycles.

Change
------

Synthesis gates every set of registers that shares an enable with an
``ICGx2`` (``SYNTH_CLOCK_GATE``, ``tools/synth.tcl``): 324 gates for 3,652 of
the 4,813 register bits, none kept behind a multiplexer, 1,090 bits in sets
too small to pay. The gates' test enables come tied low; the scan swap
joins them to ``scan_en``, so every gate passes the clock while the chains
shift. Nothing in the RTL changed.

The gates put the registers behind them on branches of their own, and
neighbours of a scan chain on different branches need hold buffers in shift
mode (slice-30: 1,425 of them). From slice-31 on, the tree stage regroups
each chain by the clock net of its flops, keeping each chain's first and
last flop (``flow/scripts/scan_reorder.tcl``): the neighbours on different
clock nets fell from 3,123 to 548. slice-36 adds the port budgets read
again on the routed extraction (``flow/scripts/routed_timing.tcl``), which
changed no figure of the slice.

Results
-------

Sign-off figures (slice-30 whole, slice-31 and slice-36 ``--only
parasitics,slack,electrical``); cells and buffers from
``scripts/buffer_causes.py`` on each sign-off netlist; power from
sign-off's power check under the slice bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (slice-18s)
     - slice-30
     - slice-36
   * - cells after synthesis
     - 25,024
     - 19,963
     - 19,963
   * - standard-cell area after synthesis (um2)
     - 3,418
     - 3,050
     - 3,050
   * - starting utilization
     - 54.5%
     - 52.8%
     - 52.8%
   * - placed logic cells
     - 28,138
     - 25,706
     - 24,453
   * - repair buffers (hold)
     - 2,607 (744)
     - 4,574 (2,731)
     - 3,288 (1,346)
   * - hold buffers on scan neighbours
     - 247
     - 1,425
     - 150
   * - setup at SS, hold at FF (ps)
     - +26.2, +13.1
     - +23.7, +14.8
     - +23.1, +12.5
   * - standard cells in the slice bench (mW)
     - 4.79
     - 2.47
     - (not run)

slice-30 ran the whole sign-off: every check passed but ``record``, which
compares the figures with those recorded for release 1.1 and failed on the
five that this change moves (cells 25,024 to 19,963, cell area 4,065 to
3,858 um2, power 32.79 to 30.46 mW with the memories, wire length and timed
endpoints). The ``rtl`` and ``equiv`` checks pass with the gates, and both
of the project's equivalence proofs (``make slice-equivalence``) end with
exit 0.

The slice gives up 3.1 ps of setup at SS. Hold at FF is 0.6 ps lower than
in release 1.1 and 2.3 ps lower than in slice-30, whose extra scan buffers
padded paths that now need none.
