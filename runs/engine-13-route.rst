Engine, slices placed by their columns
======================================

The top's RTL gives column n the request queues, clock gates and chain
stage of ``u_slice_n`` and ``u_slice_n+4``. The floorplan script had placed
slices 2n and 2n+1 in column n, so six of the eight slices sat in a column
other than the logic that serves them, and their ports (415 a slice) were
wired along the spine to a column up to three columns away. With the
placement following the RTL (upper row ``u_slice_0`` to ``u_slice_3`` west to
east, lower row ``u_slice_4`` to ``u_slice_7``, mirrored), on the same
netlist, spine and settings:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-11 (2n, 2n+1)
     - engine-13 (n, n+4)
     - engine-14 (n, n+4, 50 um spine)
   * - placed WNS at SS
     - +39.6 ps after the tree
     - +93.8 ps
     - -87.5 ps
   * - global route overflow M2 / M4 / M6
     - 33,648 / 33,410 / 29,754
     - 16,405 / 19,663 / 20,367
     - 261,814 / 245,668 / 242,966
   * - die over capacity at global route
     - 4.2%
     - 2.7%
     - 18.3%
   * - detailed routing
     - 175,348 markers after one pass, stopped
     - 41 markers, 44 connections open
     - stopped

Detailed routing of engine-13 fell from 8,975 markers to about 200 within
its iterations, and the repair on extracted parasitics then ran four
rounds, each taken back because it brought new markers::

    [INFO RCX-0910] Routed: setup slack 52.917, total 0.000, hold slack 6.594, pins at or over limits 114.
    [INFO RCX-0912] Round 4 undone: it brought violations, or lost a check that was met: setup slack 53.831, total 0.000, hold slack 10.679, pins at or over limits 111; violations of design rules, antennas, connections 41 0 44.

So the top routes, meets setup by 52.9 ps and hold by 6.6 ps on the flow's
extraction, and is left with 41 router markers, 44 open connections and 114
pins over their slew or capacitance limit, all in the congested middle of
the spine. The planned 50 um spine remains far from routable. Sign-off of
this layout has not been run. The next run registers the broadcast buses
once per column, which takes the long spine wires and their repeaters out of
the middle of the spine.

The finishing stage then stops at the final report, before the GDS merge,
because extraction refuses a layout with router faults::

    [ERROR RCX-0577] 42 faults of the layout; no parasitics are kept.

So the top has a routed database and ``runs/pws_engine.png`` shows it, but it
has no GDS yet.
