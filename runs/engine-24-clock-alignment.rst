engine-24 to engine-28: the slices' and the AXI registers' clock arrival
========================================================================

Release 1.0 (engine-23) failed one of the project's own checks: in flat
timing the outer slices' registers (``u_slice_0``, ``3``, ``4``, ``7``)
arrived up to +16.5 ps after the top's core registers at SS and +19.1 ps
at FF, against a 15 ps limit on the medians. This series finds the cause,
aligns the slices' and the AXI registers' clocks in the clock-tree stage
(``flow/scripts/cts_repair.tcl``), and leaves out the repair on
global-route estimates, which also takes a third of the top's repair
buffers away. Every figure below is from the run it names; the flat
figures come from ``make flat-timing`` on the run's ``--only
parasitics,slack,electrical`` sign-off.

Cause
-----

Each slice's clock pin is driven by a buffer of its own (``BUFx6f``)
behind the slice's clock gate (``ICGx2``) in the top, and the two gates of
a column hang on one leaf buffer of the core tree. The tree builder put the
leaf buffers of the outer columns at the end of a 117 um (column 0) and a
126 um (column 3) wire from the buffer that feeds each pair of columns, and
the inner columns' leaf buffers 17 to 34 um from it. Traced on sign-off's
extraction of engine-24, stage by stage from the root, the leaf stage of
``u_slice_3`` takes 60.2 ps at SS and 39.8 ps at FF against 49.0 and 27.8
ps for ``u_slice_1``: 11 to 12 ps at both corners, from the wire. The
stages before it differ by 5 ps, those after it by the gate and buffer
alone.

Resizing does not mend it. On the same extraction, the outer leaf buffer at
``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx10`` and ``BUFx12`` (it is
``BUFx12f``) brought ``u_slice_3``'s pin 5.6 to 14.1 ps later at SS, since
a larger input loads the long wire and a smaller output drives the column
slower; ``BUFx24`` at the column-pair buffer made both columns later.
Moving the outer leaf buffers halfway up their wire moved every slice's
pin alike in the tree stage's estimate.

What does move one slice against the others is the threshold-voltage
flavour of its own buffer and gate, which share their footprint: no cell
moves and no net changes. Estimated one corner at a time on the tree
stage's database, ``BUFx6f`` in SLVT with ``ICGx2`` in LVT brought
``u_slice_3``'s pin 20.0 ps earlier at SS but only 6.6 ps at FF. The gain
at FF is a third of that at SS, so the alignment weighs both corners.

Alignment in the tree stage
---------------------------

``CTS_BLOCK_CLOCK`` (``flow/pws_engine/config.mk``) gives the slice's clock
pin and clock, the slice registers' median insertion beyond the output of
the buffer that drives the pin (212 ps at SS; flat timing now prints it per
placement, and it lies within 0.7 ps in all eight), the difference between
the tree stage's estimate and sign-off's extraction (9 ps), how much later
the slices' registers come at FF than at SS against the top's (2.5 ps), and
the part of a flavour's SS gain kept at FF (0.33). For each slice the
script tries every flavour of the buffer and the gate and keeps the pair
whose larger offset, at SS as estimated and at FF as foreseen, is least.

``CTS_ALIGN_CLOCK`` delays the AXI tree at its root to meet the core tree,
as before, but now to an aim: buffers go in until the AXI registers' median
reaches or passes it, and then as many of them as come nearest it are made
SLVT. The earlier rule stopped within half a buffer (up to 16 ps) of the
mean, and left the AXI registers +13.6 ps (SS) and -6.6 ps (FF) from the
core registers in engine-23 but -0.7 and -16.5 ps in engine-24.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - engine-24
     - slice flavours chosen for the nearest SS offset alone (aim: core
       median less 212 and 9 ps)
     - sign-off setup +19.7 ps, hold +15.4 ps. Flat: slices -4.3 to +6.2
       ps at SS but +3.3 to +14.9 ps at FF; AXI -0.7 ps at SS and -16.5 ps
       at FF: FAIL func FF
   * - engine-24b
     - engine-24 without the repair on global-route estimates
       (``SKIP_INCREMENTAL_REPAIR``), the routed repair aiming setup 15 ps
       above zero (six flow threads)
     - 12,298 repair buffers against 19,292 in engine-24; sign-off setup
       +11.0 ps, hold +14.8 ps; flat +11.6 ps setup (SS), +13.1 ps hold
       (FF); AXI -18.7 ps at FF: FAIL func FF
   * - engine-25
     - the weighed slice choice and the AXI aim
     - stopped twice in the tree stage on faults of the new script (a
       buffer looked up by a name the tool had changed, a broken line);
       then stopped in favour of engine-27
   * - engine-26
     - engine-25's scripts with engine-24b's repair settings, AXI aimed
       2 ps before the core registers (six flow threads)
     - sign-off setup +20.5 ps, hold +13.2 ps. Flat: slices -11.7 to +2.4
       ps at SS and -0.1 to +9.3 ps at FF; AXI +28.4 ps at SS and +4.7 ps
       at FF: FAIL func SS. The core registers came 29 ps earlier in flat
       timing than in the tree stage's estimate, the AXI registers 1 ps
       later
   * - engine-27
     - engine-26 at eight flow threads
     - the same flow figures as engine-26 (setup +24.4 ps, hold +13.8 ps on
       the flow's extraction); its sign-off run was stopped for engine-28
   * - engine-28
     - AXI aimed 20 ps before the core registers
     - ten buffers at the AXI root and no faster step, since one step of
       a buffer to SLVT is about 12 ps at SS, coarser than the aim's
       error; flow setup +33.9 ps, hold +11.6 ps. Its sign-off and flat
       runs were lost when the build machine was replaced
   * - engine-29
     - each root buffer made faster in two steps, LVT and then SLVT
       (about 5 and 12 ps at SS)
     - the AXI root took ten buffers and no faster step (the first, 13 ps,
       would have overshot the 5.2 ps left), as in engine-28; slice
       flavours as in engine-26. Flow setup +33.9 ps, hold +11.6 ps;
       sign-off (``--only parasitics,slack,electrical``) setup +31.0 ps,
       hold +12.4 ps. Flat: PASS in both modes at SS and FF, setup +35.1
       ps (SS), hold +13.1 ps (FF); slices -10.4 to -0.3 ps at SS and
       +1.3 to +11.4 ps at FF; AXI +6.6 ps at SS, -10.9 ps at FF. 12,403
       repair buffers (four flow threads)

Result
------

engine-29 brings every slice's registers within 10.4 ps of the top's core
registers at SS and 11.4 ps at FF (limit 15 ps), from 16.5 and 19.1 ps in
release 1.0, with flat timing passing at every placement. The per-placement
figures, with the slice clock drivers' arrival and the insertion beyond
them, are in ``runs/flat-timing-engine-29.txt``. The release 1.1 build
rebuilt engine-29 byte for byte and gave the same flat timing report
(``runs/release-1.1.rst``).

.. list-table:: slice registers' median arrival less the top's core
   registers' (ps, flat timing of engine-29)
   :header-rows: 1

   * - placement
     - SS
     - FF
   * - ``u_slice_0``
     - -8.1
     - +8.9
   * - ``u_slice_1``
     - -0.3
     - +2.6
   * - ``u_slice_2``
     - -3.5
     - +2.2
   * - ``u_slice_3``
     - -9.0
     - +11.4
   * - ``u_slice_4``
     - -8.5
     - +8.5
   * - ``u_slice_5``
     - -2.0
     - +1.3
   * - ``u_slice_6``
     - -2.6
     - +2.6
   * - ``u_slice_7``
     - -10.4
     - +10.6
