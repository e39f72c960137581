Engine, clock tree to GDS
=========================

The top was built on the views of the routed slice (slice-10, then
slice-11), with the scan chains carried through the slices and the AXI tree
delayed to the core tree. Global routing of the top did not close: the
middle of the spine asks for more horizontal tracks than it holds. The
last run went on to detailed routing with the congestion, so that the
layout, the views and the sign-off figures could be read end to end.

Scan through the slices
-----------------------

Each core chain n runs from ``scan_in[n]`` through a segment of about 767
top flops, a lockup latch ``scan_lockup_n`` (``DLLx1_ASAP7_75t_R``, clocked
with the segment's last flop) and then through the four chains of
``u_slice_n`` in series to ``scan_out[n]``. The segments are cut along x and
given to the slices by the least total distance from a segment's end to the
slice's ``scan_in[0]``. Chain 8 holds the 75 ``axi_clk`` flops. The RTL's ties
on the slices' ``scan_in`` are removed by the stitching script. The floorplan
check traces every chain through the latches and the slices::

    PASS scan_chains: 9 chains of 767, 767, 766, 767, 767, 767, 767, 767, 75 flops for 6210 scan flops

Clock trees
-----------

The tree builder takes each slice's insertion delay from its view, so the
top's registers wait for the slices' gates and trees. The core tree ends at
331 to 345 ps at the slice pins and about 555 to 585 ps at the top's
registers, which the slices' own trees (about 230 ps) match. The AXI tree
came out at 85 to 97 ps, about 470 ps ahead of the core registers, so
``cts_repair.tcl`` puts buffers at its root until the mean arrival of its
registers meets that of the core tree's::

    [INFO FLW-0743] axi_clk delayed by 14 buffers: registers at 566.7, core_clk at 567.4

Without it, the crossings from ``axi_clk`` into ``u_csr`` missed hold by up to
367 ps and took 790 hold buffers.

Valid-to-ready loops
--------------------

On the views of slice-10 the tree stage missed by 318 ps, on
``u_slice_1/ntf_ready`` and on the ``rfq_ready`` pins of all slices. Each is
a path from the slice's own ``ntf_valid`` or ``rfq_valid`` through the column
arbiter back into the slice::

    u_slice_1/ntf_ready (pws_slice)      1160.26 1478.41 -318.14 (VIOLATED)
    u_slice_1/rfq_ready (pws_slice)      1216.62 1503.51 -286.89 (VIOLATED)

The slice's budgets on these four ports were tightened (budget document),
and on the views of slice-11 the tree stage met setup by 39.6 ps.

Congestion in the spine
-----------------------

At the planned spine of 50 um, global routing overflowed by about a million
tracks and did not converge. The spine is now 91 um and the die
794.88 x 397.44 um (still 2:1). Global routing then left about 4% of the die
above what detailed routing can fill::

    [INFO GRT-9011] Tightest area (403.6, 244.0) (405.8, 246.2) um: 157% of what detailed routing can fill; 4.0% of the die is above 100%.

The overflow lies in the middle 240 um of the spine and at the mouth of the
middle channel, which carries the north-edge ports down to the spine. A
density of 0.12 spread the cells along the whole spine, but the overflow
grew (6.2% of the die), so the demand is not a matter of crowding alone.
Holding each column's logic under its slices by regions piled the cells at
the region edges and cost 570 ps.

With the congestion allowed, detailed routing left 175,348 markers after
its first pass and was stopped in the second, at over six minutes a pass.
A run bounded to one pass ended on ``Design has unrouted nets``. The top has
therefore no routed database, no GDS and no whole sign-off on a layout.
Moving the north-edge ports over the west end strip (engine-12) did not
move the hot spot, which stayed at (403.6, 244.0) um at 336%, and it
lengthened the ``scan_out`` and update-port paths (-84.9 ps at the tree), so
it was taken back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-06
     - engine-09
     - engine-11
   * - Spine (um)
     - 50
     - 91
     - 91
   * - Setup WNS at the tree stage, SS (ps)
     - -318.1
     - +39.6
     - +39.6
   * - Setup WNS at global route (ps)
     -
     - (failed, GRT-0116)
     - -172.9
   * - Hold WNS (ps)
     - +10.1
     - +10.5
     - +10.1
   * - Die above what detailed routing can fill
     -
     - 4.0%
     - 4.2%

An early sign-off on the global-routed database of engine-11 passed its
constraint checks and the tap check::

    PASS  exceptions   3 of 3 items passed, 215 s
    PASS  constrained  19 of 19 items passed, 215 s
    PASS  sdc          21 of 21 items passed, 217 s
    SIGNOFF PARTIAL pws_engine (not signed off): 5 passed

The whole sign-off of the top ran without a final database, so every check
on the layout ended in an error (``files.def: there is no file``), while
``lock``, ``size``, ``design``, ``bench`` and ``coverage`` passed. Each error
stands in ``signoff/pending``.

Open
----

- The spine's routing demand: the next step is to read the congestion at
  the middle channel's mouth layer by layer (supply vias of the slice
  macro grid, the halo and the row ends there) and to place the column
  logic under its own slices without piling it at region edges.
- ``u_update_dist.ready0``, ``ready1`` and ``u_host_if.snp_wake`` hash port
  inputs before any register and stay the top's next worst ends.
- Not run: flat timing across both levels, the scan shift simulation
  through the slices, and the IR drop at the bump points given to
  sign-off.

Buffers in the spine
--------------------

A count of the global-routed layout by cell and by place shows where the
horizontal demand comes from. Of the top's cells, 55,707 are buffers, and
20,884 of them lie in the middle 100 um of the spine, 17,395 of those named
by the slew and load repair. The repairs added, stage by stage::

    3_4_place_resized  [INFO RSZ-0038] Inserted 8575 buffers in 5064 nets.
    5_1_grt            [INFO RSZ-0038] Inserted 28147 buffers in 24727 nets.
    5_1_grt            [INFO RSZ-0040] Inserted 9949 buffers.
    5_1_grt            [INFO RSZ-0032] Inserted 6578 hold buffers.

The repair after global routing sees the detoured wires of the congested
spine as long wires and buffers 24,727 nets, and the buffers' own pins and
local wires then take more of M2, M4 and M6 where the spine is fullest. The
congestion report agrees: congested cells lie at x = 250 to 500 um, with
6,372 of the 10,965 between 400 and 450 um, over the whole height of the
spine, and the overflow is on the horizontal layers only (M2 33,648, M4
33,410, M6 29,754; the vertical layers under 800).

Not tried yet, for the next run: register the broadcast buses once in each
column, so that no spine wire runs farther than one column and the repair
has no long wires to buffer; keep the control registers out of the spine's
middle, next to the host interface; and judge the result at global routing
before any repair after it.
