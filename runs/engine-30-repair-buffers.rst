engine-30 to engine-38: clock gates at the top and the repair buffers
=====================================================================

Release 1.1 left 12,403 repair buffers in the top's 40,642 placed logic
cells (``runs/engine-22-repair-buffers.rst``). This series builds the top on
the clock-gated slices (``runs/slice-30-clock-gating.rst``), gates the top's
own registers, and goes after the buffers' causes one at a time. Counts come
from ``scripts/buffer_causes.py`` on each run's final netlist; slack from
sign-off's ``--only parasitics,slack,electrical`` where the row says
sign-off, else from the flow.

Clock gates at the top
----------------------

The breakdown of release 1.1 showed 9.7 of the engine's 9.95 mW at idle in
the top's own ungated registers and their tree. Synthesis now gates the
top's registers as it does the slice's (512 gates for 5,356 bits in
engine-30). Gating the port modules proved costly for hold, below, and from
engine-37 on the registers of ``u_update_dist``, ``u_host_if`` and
``u_axi`` stay ungated (431 gates for 4,513 bits).

Causes and what was tried
-------------------------

.. list-table::
   :header-rows: 1

   * - Cause (release 1.1 buffers)
     - Tried
     - Result
   * - hold between scan neighbours on different branches of the tree
       (2,162)
     - chains regrouped by the clock net of their flops in the tree stage,
       ends kept (``flow/scripts/scan_reorder.tcl``)
     - neighbours on different clock nets 5,420 to 859; hold buffers on
       scan paths 232 (engine-30) and 367 (engine-38)
   * - hold at port registers against the 0 ps least input delay (1,637)
     - the clock buffer or gate above failing port registers hung one or
       more levels further up the tree, where the estimate showed the
       ports gaining (engine-32 to engine-37, ``port_clocks.tcl``, since
       removed)
     - in the flow 1,079 buffers (engine-34), but sign-off failed hold on
       the port paths (engine-35, engine-37): the moved cells loaded upper
       tree nets with far wires (23 loads, 162 ps of slew at SS), and the
       flow had timed the ports against the tree stage's reference register
   * -
     - the port budgets read again on the routed extraction, as sign-off
       counts them (``flow/scripts/routed_timing.tcl``)
     - engine-36: sign-off passes; the gated port registers come about 80 ps
       after the mean arrival at FF and take 3,114 buffers
   * -
     - port modules' registers left out of clock gating
     - engine-38: 2,033 buffers on port paths; the port registers sit 5 ps
       before the reference at SS and 1 ps after it at FF, and the 5%
       derates on some 340 ps of insertion still ask for about 30 ps at FF
   * - slew and load on the spine's long nets (3,404 in release 1.1, most of
       the setup buffers as well)
     - global placement's 6,359 buffers taken out and nets over 80 um kept
       to M4-M7 (``tools/net_layers.tcl``)
     - setup buffers 4,490 to 1,558, slew and load buffers 3,404 to 5,114:
       the placement repair buffers 2,224 nets for capacitance, slew and
       length, which the layers do not change
   * -
     - the long nets on M6-M7 alone (engine-31)
     - the placement repair still put in 5,087 buffers, and detailed
       routing ended with 176,621 violations
   * -
     - planned repeaters every 150, 100 and 60 um on the long nets before
       the placement repair, tried on engine-32's placed database
     - the repair still put in 3,896, 3,433 and 2,417 buffers on top of
       2,417, 4,039 and 7,156 repeaters, so the plan was not kept
   * - broadcast fanout (2,311 in engine-22)
     - none beyond the above
     - 777 buffers on logic nets over 16 loads and 489 on the scan enable
       into the slices

The placement repair's buffers on the spine do not come from wire
resistance: with every signal wire estimated at M6's resistance the repair
still put in 4,840 buffers, against 5,135 with the nets kept to M4-M7. They
follow from the capacitance of nets of 150 um and more on drivers that
synthesis sized for short wires (2,521 buffers on 574 nets over 300 um
alone), and from single buffers that isolate a slice pin from a
neighbouring load (796 nets).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (engine-29r)
     - engine-36
     - engine-38
   * - cells after synthesis
     - 27,010
     - 22,318
     - 22,951
   * - placed logic cells
     - 40,642
     - 37,214
     - 34,808
   * - repair buffers
     - 12,403
     - 12,169
     - 9,751
   * - slew and load, setup, hold
     - 3,404, 4,490, 4,424
     - 5,007, 1,586, 5,562
     - 5,114, 1,558, 3,066
   * - hold buffers on port paths, on scan paths
     - 1,637, 2,162
     - 3,114, 404
     - 2,033, 367
   * - clock gates at the top
     - 28
     - 540
     - 459
   * - sign-off setup at SS, hold at FF (ps)
     - +31.0, +12.4
     - +16.0, +17.1
     - +24.7, +10.2
   * - flat timing, setup SS and hold FF (ps)
     - +35.1, +13.1
     - (not run)
     - +22.2, +11.5
   * - engine standard cells at full load, idle (mW)
     - 75.66, 9.95
     - 40.07, 3.18
     - 40.80, 4.29

The top's repair buffers stay above the 6,000 that release 1.2 aims at:
9,751 in engine-38, of which 5,114 buffer the spine's long nets for load
and slew and 2,033 pad port paths for hold.
