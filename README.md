# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Routed top of release 1.2: eight slices in two rows about the spine, update ports west, host ports east, AXI north](runs/pws_engine.png)

The picture is the routed top of release 1.2 (713.88 x 356.94 um), with the
eight slices as their abstracts; `runs/pws_slice.png` shows the routed slice
(148.5 um square). Release 1.3 changed no placed cell of either, and
`runs/pws_engine-eco1.png` and `runs/pws_slice-eco1.png` mark where its ECO
added cells.

Release 1.3 is commit 7799a8c. It is release 1.2 (commit 8edc6af) with two
functional changes, made as an ECO on each level's routed database
(`runs/eco-1.rst`):

* A `MASKED` wait is met when the word has any bit of the operand set,
  (v AND w) != 0, in place of (v AND w) = w; with a zero operand it is
  never met. It is evaluated at the same points as before.
* The ten event counters stop at 0xFFFF_FFFF instead of wrapping, also
  under several events in one cycle, and a write loads the bytes that
  `wstrb` selects instead of clearing the counter.

`doc/interface.rst` gives the new behaviour and what release 1.2 did. The
RTL, constraints, bench and layout scripts of release 1.2 are unchanged, so
`make` rebuilds release 1.2 and checks its final DEFs against
`runs/release-1.2.sha256`. The change to RTL and bench is `eco/eco1.patch`,
which the build applies to a copy; the edit scripts
(`flow/scripts/eco_slice.tcl`, `flow/scripts/eco_engine.tcl`) add gates in
free sites of the routed databases, found by register names and by
function, and route only the nets they touch. Each ECO'd level has its own
sign-off configuration (`signoff/pws_slice-eco1.toml`,
`signoff/pws_engine-eco1.toml`) with the same locked limits and a
`[frozen]` table. On a clean clone of 7799a8c, with an empty build folder,
`make -k signoff views SIGNOFF_FLAGS="--record -j 12"` rebuilt release 1.2,
made both ECOs, signed both ECO'd levels off and wrote the hand-off set;
the record is `runs/release-1.3.rst`. The commits after 7799a8c hold the
figures and records of that build and change no RTL, constraint or layout
script.

## Targets and results

The figures come from the release build of 7799a8c unless a row names
another run, each beside release 1.2's (`runs/release-1.2.rst`). The
memories have only a typical view, so power and drop that include them are
estimates. The sign-off command does not measure every target as the
specification states it, and those stand in the project's own checks: the
floorplan check holds the starting utilization, the figures check the
repair buffers and the power, and flat timing the clock arrival.

| target | limit | pws_slice, 1.3 (1.2) | pws_engine, 1.3 (1.2) |
|---|---|---|---|
| sign-off verdict, release build | SIGNOFF PASS | PASS (28 checks); PASS with the release bars (29 checks, record included) | PASS (29 checks, DRC, LVS, `frozen` and `levels` included); PASS with the release bars (30 checks, record included) |
| release 1.2 rebuilt | final DEFs byte for byte the release's | equal (`runs/release-1.2.sha256`) | equal |
| ECO held to the start database (`[frozen]` goals) | no cell moved; added, removed and rerouted within the estimate | 0 moved, 94 added (bound 160), 0 removed, 0 resized, 234 nets rerouted (bound 400) | 0 moved, 998 added (bound 1,100), 0 removed, 0 resized, 1,690 nets rerouted (bound 2,000); the 29 added registers are new clock sinks |
| equivalence with the patched RTL's synthesis | proved | PASS | PASS |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +12.3 ps (+23.1): 10.9 ps given up on the word register's path to the data memory | +21.9 ps (+24.7) |
| hold at FF | slack >= 0 | +12.5 ps (+12.5) | +10.6 ps (+10.2) |
| flat timing across both levels, SS and FF, both modes | slack >= 0 at every placement | | +11.3 ps setup at SS, worst inside a slice; +12.5 ps hold at FF (+22.2, +11.5); `runs/flat-timing-eco1.txt` |
| clock arrival of each slice's registers against the top's core registers (medians) | within 15 ps, aligned from figures of the same run | | -7.4 to -3.4 ps at SS (slice medians 598.7 to 602.7 ps, top 606.1 ps); AXI registers +14.7 ps against the core registers, own clock |
| starting utilization | 53% within half a point, frozen outline | 52.8%, frozen with the placement; 56.4% after the ECO (56.4%) | |
| engine standard-cell power, bench workload windows, typical corner | idle at most 15% of full load | | 40.86 mW (40.80), idle 4.31 mW (4.29), 10.6% (10.5%) |
| repair buffers at the top | at most 6,000 | | **9,751** (9,751); the ECO adds none; `runs/engine-30-repair-buffers.rst` |
| slice port budgets | set once from the worst flat context | 19 rows, `doc/budget.rst` | exceeded by the top at 6 least-delay rows, covered by flat timing |
| cells after synthesis, patched RTL | planned 20,000 (slice, from release 1.2's synthesis, `doc/plan.rst`) and 27,000 (top); at most 1.5 times the locked 48,000 and 28,000 | 19,869 (19,963) | 23,905 as sign-off counts them (22,951): the 29 write data registers and the counters' saturation and byte loads |
| SLVT share | <= 25% of cells | 3.3% of the final netlist (3.3%) | 3.0% of the top's 35,806 placed cells; 3.3% of the whole engine's 232,118 (figures check) |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| static IR drop | 0.8% slice, 1.7% top | 0.27% (0.27%) | 1.42% (1.42%) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square, at most 22,100 um2; 2:1, at most 255,000 um2 | 148.5 x 148.5 um (22,052 um2), unchanged | 713.88 x 356.94 um (254,812 um2), unchanged |
| channels between slices | <= 12 um | | 11.77 um |
| coverage, patched bench | 90% lines and branches | 99.9%, 99.7% (99.9%, 99.7%) | 99.7%, 99.2% (99.7%, 99.2%) |
| mutants, patched bench | 85% of 30, 70% of 20 control | 93.3%, 90% (93.3%, 90%) | 93.3%, 90% (90%, 90%) |

## What is closed and what is open

Closed in release 1.3:

* Both changes are made on the routed databases of release 1.2 with no cell
  moved, proved equal to the patched RTL by the sign-off equivalence check
  at both levels, and tested by the patched bench at RTL and on both ECO'd
  netlists (runs `masked` and `counters`, `doc/verification.rst`). The
  bench's new tests fail on release 1.2's RTL.
* Release 1.2 rebuilds from the frozen files, final DEFs byte for byte.
* The ECO'd slice's pins, outline and LEF are release 1.2's, so no wire of
  the top moved for it; the top's ECO was made with the ECO'd slice's views,
  and its `levels` check read the ECO'd slice's passing run.
* The scan shift passes through every chain of both ECO'd routed netlists,
  and the four-state reset check passes on the patched RTL.
* The design review's rows E1 to E8 (`doc/design_review.rst`) cover the
  changes' own cases, each with its test.

Open:

* The top keeps 9,751 repair buffers against the aim of 6,000
  (`signoff/pending`); release 1.3's ECO adds none. Regrouping the scan
  chains cut the scan hold buffers from 2,162 to 367 and the long nets on
  the upper layers the setup buffers from 4,490 to 1,558, but the placement
  repair buffers the spine's long nets for load and slew (5,114) whatever
  their layer or planned repeaters, and the port registers still take 2,033
  hold buffers against the 0 ps least input delay
  (`runs/engine-30-repair-buffers.rst`).
* The slice's setup margin at SS fell from 23.1 to 12.3 ps: the new term's
  input on the lowest word register, which leads the carry chain to the
  data memories, costs 10.9 ps. Upsizing that register, which the ECO left
  alone, would win part of it back.
* The 29 write data registers that the ECO adds are not on a scan chain.
* The hand-off views' timing check fails on `s_axi_wdata`: the top's view
  reads those inputs up to 24.7 ps worse for setup and 19.1 ps better for
  hold at SS than the netlists do (limits 20 and 5 ps,
  `runs/view-timing-eco1.txt`). Each bit now drives the counters' write
  data buffers; the cause in the view was not analysed. Time `s_axi_wdata`
  against the netlists and SPEF.
* The added registers load the AXI clock's leaves: the AXI registers arrive
  +14.7 ps after the core registers at SS (release 1.2: -4.9 ps), inside the
  15 ps limit by 0.3 ps (`runs/flat-timing-eco1.txt`).
* Six least delays of the slice budgets are exceeded by the top (`ntf_*`,
  `idle`, `ntf_valid`, `rfq_valid`, `scan_in`, `scan_out`); flat timing
  covers them (`doc/budget.rst`).
* Two bench tests of release 1.2 kill their mutants only at exact cycle
  offsets (`doc/verification.rst`).
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary; the
  two handshake loops are budgeted from their parts (`doc/budget.rst`).
* The top's timing views cannot carry the reset inputs' bound, which
  ignores clock latency; an integrator must time `rst_n` and `axi_aresetn`
  against the netlists (`doc/integration.rst`).

The RTL of `rtl/` is frozen as of commit e734919 (`runs/rtl-freeze.rst`);
release 1.3's RTL is that with `eco/eco1.patch` applied.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, memory models, four-state reset check (release 1.2) |
| `eco/` | the patch of RTL and bench that each ECO makes (`eco1.patch`, release 1.3) |
| `model/` | Murphi models of the message protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | layout flow: configuration and Tcl hooks by stage, for both levels |
| `scripts/` | the project's own checks and reports: floorplan targets, Vt share, flat timing, port context and budgets, power, scan shift, view timing, repair buffers |
| `signoff/` | sign-off configuration of each level and of each ECO'd level, locked limits, pending items |
| `doc/` | plan, interface, review table, budgets, models, verification, integration notes |
| `runs/` | run table, records of the runs that decided something, sign-off and flat timing excerpts, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are those of an ASAP7 OpenROAD-flow-scripts installation, KLayout's Python module, Yosys,
Verilator, rumur, and the sign-off command `signoff`, which judges every
level. `tools/README.rst` names the tool that runs each step and its
version.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make model` | the protocol and pipeline model checks |
| `make signoff` | release 1.2 rebuilt from RTL to GDS and its final DEFs checked against `runs/release-1.2.sha256`; ECO 1 made on both routed databases (with `make eco-fails`, which shows the edit stopping on a missing net) and both ECO'd levels signed off; then the four-state reset check on the patched RTL, the scan shift through every chain of the ECO'd routed netlists and the project's own checks on the ECO'd design. `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make views` | the hand-off set of the ECO'd design in `build/handoff`: GDS, DEF, LEF, Liberty at three corners for both levels, netlists, SPEF, and an SDC for each mode with every port reference resolved; the top's views are then timed against the netlists |
| `make signoff-slice signoff-engine` | release 1.2's own sign-off of each level, which the ECO chain does not need |
| `make power-breakdown` | the engine's standard-cell power in the idle check's windows by group of cells, for the top, the slices and the whole engine |
| `make port-context` | the outside delay of every slice port per placement in the flat engine, from which `scripts/budget_table.py` sets and checks the slice's budgets |

`make test` runs the patched bench of release 1.3 with coverage and mutants
at both levels under the sign-off command, the slice through placement, the
equivalence proofs of that netlist, the early sign-off of both levels, and
the floorplan check together with its failing case. It prints `N passed, N
failed` and exits non-zero on any failure.
