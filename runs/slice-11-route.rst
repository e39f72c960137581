Slice, clock tree to GDS
========================

The slice went from placement to GDS in four runs (slice-08 to slice-11).
Each run took about eight minutes on eight threads, half of it in detailed
routing. The figures below come from the final database, with the
extracted parasitics read at each corner.

Congestion at global routing
----------------------------

With ``PLACE_DENSITY`` at 0.62 the cells packed into the centre of the
core, between the memory columns and over the south-edge pins, and global
routing stopped after its repair::

    M3   474373  256947  54.17%  0 / 4 / 16663
    M5   540289  231658  42.88%  0 / 3 / 14071
    [ERROR GRT-0232] Routing congestion too high.

The cells take about a third of the room beside the memories, so the
density was lowered to 0.45. Global routing then left no edge short of
tracks, and detailed routing ended with four M4 spacing markers, one at
each memory column, where the last pins of the tag memory meet the first
of the data memory above it::

    1 at ( 17.24 63.94 ) - ( 17.26 63.98 ): pins or wires hemmed in by obstructions or supply wires

The data memory now stays flush with the north core edge and the tag
memory stands two M4 tracks (0.096 um) below it. Detailed routing then
ended with no marker.

Repair after routing
--------------------

The first routed run read 37 pins over the 320 ps slew limit once the
wires were extracted (687 ps at worst), on nets that global routing had
taken as short. A repair on extracted parasitics now follows detailed
routing (``flow/scripts/route_repair.tcl``). In slice-10 it found setup
met by 20.8 ps, two hold ends under the 10 ps margin and no pin over a
limit, and a single round closed them.

Port budgets for the top
------------------------

The first top built on the views of slice-10 missed the path from each
slice's ``ntf_valid`` through the column arbiter to the same slice's
``ntf_ready`` by up to 318 ps. ``rfq_valid`` and ``rfq_ready`` form the same
loop. The four ports now have tighter budgets, derived in the budget
document. In slice-11 the slice met them::

    ntf_valid   clock to pin   373 ps before, 120 ps after
    ntf_ready   pin to register 540 ps before, 275 ps after

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-10
     - slice-11
   * - Setup WNS at SS (ps)
     - +20.7
     - +24.1
   * - Hold WNS, worst corner (ps)
     - +10.2
     - +11.9
   * - Clock latency and skew at SS (ps)
     - 217 to 222, 4.4
     - 215 to 220, 4.2
   * - Router markers
     - 0
     - 0
   * - Cells (no fill or taps)
     - 31,205
     - 33,329
   * - Design area (um2)
     - 12,884
     - 12,879

The hold margin of about 10 ps at both corners leaves the 4 to 6 ps that
flat timing may take inside the slice. The slice has no clock gates, so
no gated branch needed balancing.

Sign-off
--------

The whole sign-off of slice-11 (both modes, ``--record``) passed, and its
figures stand in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 332 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  ir           2 of 2 items passed, 1601 s
    SIGNOFF PASS pws_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, SS (ps)
     - +24.8
   * - Hold slack, FF (ps)
     - +12.9
   * - Clock latency and skew (ps)
     - 216, 18
   * - Power at TT (mW), of which memories
     - 33.5, 28.2
   * - IR drop
     - 0.30% (2.1 mV)
   * - Router and deck markers
     - 0, 0

An earlier whole run on the same layout failed ``mutants`` alone, at 83.3%
(25 of 30). Both runs drew the same 30 mutants, and mutant 21
(``u_atomic.data_more`` stuck at 0) survived the first and was caught in the
second, so the margin to the 85% bar is one mutant.
