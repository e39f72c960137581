Slice, first placement
======================

The first synthesis of the slice RTL, with ``REFILL_DEPTH`` at its planned
value of 8, gave 22,836 cells, 4,700 of them registers, and 3,014 um2 of
standard cells beside the eight memories (8,427 um2). Cells and memories
then take 52.6% of the planned core of 147.42 um square, so the floorplan
keeps that core and its 546 rows.

The run went through the floorplan, scan swap, power grid, global placement
with chain stitching, setup repair and detailed placement. Every one of the
4,700 flops became a scan flop, and four chains of 1,175 flops each run from
``scan_in`` to ``scan_out``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Setup WNS at SS (ps)
     - +4 (estimate)
     - +54.1
   * - Hold WNS at FF, ideal clock (ps)
     -
     - +10.8
   * - Cells
     - 22,836
     - 26,077
   * - SLVT share
     - 7.6%
     - 2.8%
   * - Utilization of the core
     - 52.6%
     - 56.6%

The worst path runs from the tag compare register
``u_tag_lookup.compare_set_index[3]`` to ``u_atomic.read_line_state[1]`` over
24 cells (1,074 ps of 1,128 ps). It is the way select of the tag lookup
feeding the line state that the atomic pipeline reads, and it is the path to
watch once the clock tree adds skew.

::

    u_atomic.read_line_state[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1127.89 1073.81   54.08 (MET)
    u_tag_lookup.slot_line[1][38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1136.07 1072.18   63.89 (MET)
    u_refill_queue.candidate_set[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1135.47 1070.76   64.71 (MET)

The floorplan check and the CI check passed on the placed design. The clock
tree, routing and sign-off timing were not run in this record.
