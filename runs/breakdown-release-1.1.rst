Power and area of release 1.1, by group
========================================

These tables come from the release 1.1 build (commit e622343, clean clone,
figures in ``runs/release-1.1.rst``) and decide what release 1.2 tries.
Nothing in the design changed for them.

Power
-----

``make power-breakdown`` (``scripts/power_breakdown.tcl``) reads what the
idle-power check reads: both levels' final netlists with sign-off's typical
extraction, flat, at the typical corner in functional mode, and the bench
workload's load window (1347 to 4239 ns) and idle window (4777 to 6223 ns).
It sums each cell's power into a group, the first match winning: clock
gates, registers, the clock network (every output carries a clock in the
timer), repair buffers and port buffers (by the name the flow gave them),
and other logic. Its standard-cell sums equal the idle-power check's to the
last digit (75.659 mW at load, 9.954 mW idle). Memories are left apart.

.. list-table:: Full load, mW (leakage within each figure)
   :header-rows: 1

   * - Group
     - Top
     - Eight slices
     - Engine
     - Share
     - Leakage
   * - clock network
     - 3.732
     - 17.947
     - 21.679
     - 28.7%
     - 0.001
   * - clock gates
     - 0.025
     - 0
     - 0.025
     - 0.0%
     - 0
   * - registers
     - 6.617
     - 38.827
     - 45.444
     - 60.1%
     - 0.017
   * - repair buffers
     - 1.508
     - 3.707
     - 5.215
     - 6.9%
     - 0.056
   * - port buffers
     - 0.048
     - 0.059
     - 0.107
     - 0.1%
     - 0.002
   * - other logic
     - 0.493
     - 2.697
     - 3.190
     - 4.2%
     - 0.136
   * - standard cells
     - 12.421
     - 63.237
     - 75.659
     - 100%
     - 0.212

.. list-table:: Idle, mW
   :header-rows: 1

   * - Group
     - Top
     - Eight slices
     - Engine
   * - clock network
     - 3.457
     - 0.001
     - 3.458
   * - clock gates
     - 0.009
     - 0
     - 0.009
   * - registers
     - 6.250
     - 0.017
     - 6.267
   * - repair buffers
     - 0.011
     - 0.054
     - 0.064
   * - other logic and port buffers
     - 0.008
     - 0.148
     - 0.156
   * - standard cells
     - 9.734
     - 0.220
     - 9.954

The slice's own sign-off power table, under the slice bench's activity,
splits the same way (``scripts/power_groups.py``): 4.792 mW of standard
cells, of which registers 2.962 mW (61.8%), the clock network 1.375 mW
(28.7%), repair buffers 0.257 mW and other logic 0.193 mW.

What this says:

* Registers and the clock tree that feeds them take 89% of the load power.
  Logic, repair buffers and leakage together take under 12%.
* No slice register is clock-gated: 4,813 flops a slice see every edge,
  while at full load each slice takes a new update only every few cycles.
  Registers that hold most of the time should be behind clock gates, and
  their multiplexers go with it.
* At idle the top's 28 column gates stop the slices, which draw 0.22 mW,
  nearly all leakage. The idle figure is the top's own ungated registers
  (6.25 mW) and its tree (3.46 mW). Gating the slices alone would cut the
  load power by more than it cuts idle, and idle would then pass 15% of
  load, so the top's registers have to be gated as well.
* Repair buffers are 6.9% of the load power, 1.5 mW of it at the top.

Slice area
----------

Synthesis of today's slice RTL and flow, flat, with the constraints before
the port rebudget (commit 0cd31a0's parent) and with those of release 1.1,
counted from the synthesis cell report:

.. list-table:: Standard cells by class, count / um2
   :header-rows: 1

   * - Class
     - Before the rebudget
     - Release 1.1
     - Release 1.1 with clock gating
   * - registers
     - 4,813 / 1,403.6
     - 4,813 / 1,403.6
     - 4,813 / 1,403.6
   * - clock gates
     - 0
     - 0
     - 324 / 89.8
   * - AND-OR and OR-AND cells
     - 10,750 / 1,428.0
     - 11,036 / 1,438.0
     - 8,229 / 1,084.7
   * - full and half adders
     - 122 / 24.9
     - 127 / 25.9
     - 130 / 26.5
   * - inverters
     - 5,667 / 253.1
     - 6,159 / 274.2
     - 3,694 / 163.4
   * - other gates and ties
     - 2,558 / 246.3
     - 2,889 / 276.2
     - 2,773 / 282.0
   * - total
     - 23,910 / 3,355.9
     - 25,024 / 3,418.0
     - 19,963 / 3,050.0

With every module kept in place (``tools/module_cells.tcl pws_slice``, within
1.5% of the flat totals), no module grows by more than 8 um2 between the
two constraint sets:

.. list-table:: Standard cells by module, um2
   :header-rows: 1

   * - Module
     - Registers
     - Before the rebudget
     - Release 1.1
     - With clock gating (gates)
   * - ``slice_tag_lookup``
     - 1,936
     - 1,572.0
     - 1,564.7
     - 1,484.7 (98)
   * - ``slice_refill_queue``
     - 814
     - 552.4
     - 553.6
     - 488.1 (45)
   * - ``slice_intake``
     - 771
     - 504.5
     - 504.5
     - 438.9 (65)
   * - ``slice_atomic``
     - 754
     - 451.2
     - 452.7
     - 382.0 (65)
   * - ``slice_notify_queue``
     - 395
     - 211.5
     - 212.9
     - 188.8 (38)
   * - ``slice_wait_eval``
     - 131
     - 107.9
     - 107.7
     - 95.6 (12)
   * - ``pws_slice`` and memory wrappers
     - 12
     - 5.4
     - 5.4
     - 5.8
   * - total
     - 4,813
     - 3,404.8
     - 3,401.5
     - 3,083.9 (323)

The 318 um2 over the plan's 3,100 did not come from the rebudget. The plan's
figure is the first synthesis of an earlier RTL with 4,700 registers (run
slice-01: 3,014 um2); today's RTL, with 4,813 registers, gives 3,372 um2 on
the first committed constraints and 3,356 um2 on those just before the
rebudget. The rebudget adds 62 um2 in the flow's synthesis, mostly
inverters in the logic (+492), and most of that is the draw: six seeds give
3,355 to 3,395 um2 before it and 3,365 to 3,421 um2 after it, and the flow's
seed lands on a high one. The tightened port budgets are met by registers at
the boundary with 178 to 525 ps to spare, so they cost no area.

Clock gating takes the slice to 3,050 um2 (52.8% starting utilization): 324
gates of 90 um2 take the place of 2,807 AND-OR cells that held register
values and of 1,179 inverters on register outputs.
