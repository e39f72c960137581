Engine, first sign-off of a routed top
======================================

The top of run engine-21 (50 um spine, slice views of slice-12) was the
first to reach GDS, and ``signoff run signoff/pws_engine.toml`` was run on
it whole. The run was stopped after 45 minutes in the DRC check, once the
drop analysis had shown that the top's grid had to change, since the new
grid changes M8 and M9 everywhere. Every other check finished:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, placement, bench, coverage, crossings,
       parasitics, electrical, slack, corners, gatesim, grid, power, macros,
       mutants, routing, exceptions, constrained, clocks, sdc, lvs
   * - error
     - rtl, equiv: the configuration listed ``u_slice_*/scan_in*`` as
       inserted ports, and they are instance pins
   * - fail
     - structure: 33 AXI inputs that no register reads and 2 constant
       response bits, not listed; ir: 2.38% on VDD and 2.50% on VSS
   * - not run
     - drc (stopped), levels, record

Slack on the sign-off extraction was +43.7 ps (setup, SS) and +9.8 ps
(hold, FF). The gate-level bench passed on the final netlists, so the snoop
bound, the gate wake and the reset sweep hold there too.

Drop
----

::

    fail drop/VDD: 2.3777 % (at most 1.7), 16.6 mV at u_slice_0 (116.586, 277.377)
    fail drop/VSS: 2.5006 % (at most 1.7), 17.5 mV at u_slice_5 (276.858, 78.867)

Each slice's 32.8 mW enters the top's grid at the slice's M6 pins and flows
towards its centre, so the worst points are the slices' centres. The
currents of ``ir/VDD.current.csv`` put up to 7.5 mA in single M9 segments
there; M9 is thin, and the straps were 1.6 um on a 21.6 um pitch. With M8
and M9 straps 2 um wide (the widest the layers take) on a 10.8 um pitch, the
drop on the same cells and bumps read 1.53% and 1.45% (``--only ir`` on a
copy of the layout with that grid).

Checks of our own on this layout
--------------------------------

* Flat timing across both levels passed in both modes at SS and FF: setup
  +34.4 ps at SS and hold +10.8 ps at FF in ``func`` (table in
  ``runs/flat-timing-engine-21.txt``).
* The scan shift passed through all nine chains of the final netlists, and
  failed as it must with one link cut.
* Idle standard-cell power read 16.2% of full load (limit 15%): the 1,936
  broadcast registers of the columns were clocked in every cycle. They now
  sit behind one clock gate per stream and column (engine-22).

::

    mW      sequential  combinational     clock     std cells   memories (apart)
    load        47.156          8.893    22.176        78.224            151.395
    idle         8.167          0.129     4.390        12.687              8.250
