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
(148.5 um square).

Release 1.2 is commit 8edc6af. It recovers power and area from release 1.1
(commit e622343) at the same clock, outlines, limits and function. Synthesis
now puts the registers that share an enable behind clock gates at both
levels, the tree stage regroups the scan chains by clock net, the top keeps
its long spine nets on M4 to M7, and the slices' and the AXI registers'
clocks are aligned from arrivals and insertions measured within the run
(`runs/engine-32-clock-alignment.rst`). On a clean clone of 8edc6af, with an
empty build folder, `make -k signoff views SIGNOFF_FLAGS="--record -j 12"`
rebuilt both levels from RTL to GDS, signed both off and wrote the hand-off
set; the record is `runs/release-1.2.rst`. The commits after 8edc6af hold
the figures and records of that build and change no RTL, constraint or
layout script.

## Targets and results

The figures come from the release build of 8edc6af unless a row names
another run, each beside release 1.1's. The release build's final DEFs are
byte for byte those of runs slice-36 and engine-38, so the figures of those
runs hold for it. The memories have only a typical view, so power and drop
that include them are estimates. The sign-off command measures none of
release 1.2's four targets as the specification states them, so they stand
in the project's own checks: the floorplan check holds the starting
utilization, the figures check the repair buffers and the power, and flat
timing the clock arrival.

| target | limit | pws_slice, 1.2 (1.1) | pws_engine, 1.2 (1.1) |
|---|---|---|---|
| sign-off verdict, release build | SIGNOFF PASS | PASS (27 checks); PASS with the release bars (28 checks, record included) | PASS (28 checks, DRC, LVS and `levels` included); PASS with the release bars (29 checks, record included) |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +23.1 ps (+26.2) | +24.7 ps (+31.0) |
| hold at FF | slack >= 0 | +12.5 ps (+13.1) | +10.2 ps (+12.4) |
| flat timing across both levels, SS and FF, both modes | slack >= 0 at every placement | | +22.2 ps setup at SS, +11.5 ps hold at FF (+35.1, +13.1); `runs/flat-timing-engine-38.txt` |
| clock arrival of each slice's registers against the top's core registers (medians) | within 15 ps, aligned from figures of the same run | | -7.3 to -3.5 ps at SS, -4.2 to +6.6 ps at FF in the first flat timing run; AXI registers -4.9 ps (SS), -10.6 ps (FF) (1.1: -10.4 to -0.3 and +1.3 to +11.4, from figures of earlier runs) |
| starting utilization | 53% within half a point, frozen outline | 52.8% (54.5%), 56.4% after routing | |
| engine standard-cell power, bench workload windows, typical corner | full load at most 71.9 mW, idle at most 9.95 mW and 15% of load | | 40.80 mW (75.66), idle 4.29 mW (9.95), 10.5% (13.2%) |
| repair buffers at the top | at most 6,000 | | **9,751** (12,403) of 34,808 placed logic cells (40,642); `runs/engine-30-repair-buffers.rst` |
| slice port budgets | set once from the worst flat context | 19 rows, `doc/budget.rst` | exceeded by the top at 6 least-delay rows (3 rows), covered by flat timing |
| cells after synthesis | planned 24,000 (slice) and 27,000 (top); at most 1.5 times the locked 48,000 and 28,000 | 19,963 (25,024) | 22,951, 22,943 as sign-off counts them (27,010) |
| clock gates | | 324 | 459, 28 of them in the RTL (28) |
| SLVT share | <= 25% of cells | 3.3% of the final netlist (5.2%) | 2.1% of the top's cells (1.8%); 3.2% of the whole engine (4.7%) |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| static IR drop | 0.8% slice, 1.7% top | 0.27% (VDD), 0.23% (VSS) (0.27%, 0.25%) | 1.42% (VDD), 1.35% (VSS) (1.53%, 1.45%) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square, at most 22,100 um2; 2:1, at most 255,000 um2 | 148.5 x 148.5 um (22,052 um2) | 713.88 x 356.94 um (254,812 um2), 50.2 um spine |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.7% | 99.7%, 99.2% |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 90% | 90%, 90% |

## What is closed and what is open

Closed in release 1.2:

* Both levels pass their whole sign-off from one build, and then the
  sign-off command's release runs, which fail on any open item of the
  command's own (`runs/release-1.2.rst`).
* The slice starts at 52.8% of its frozen core, inside the floorplan
  check's window of 52.5% to 53.5%, which release 1.1's netlist (54.5%)
  fails. Its 318 um2 over the plan predated the port rebudget
  (`runs/breakdown-release-1.1.rst`); the clock gates take the place of
  2,807 AND-OR cells that held register values
  (`runs/slice-30-clock-gating.rst`).
* The engine's standard cells draw 40.80 mW at full load and 4.29 mW idle,
  46% and 57% below release 1.1; by group in `runs/breakdown-release-1.1.rst`
  and `runs/release-1.2.rst`.
* The slices' and the AXI registers' clocks are aligned from the slice
  views' insertion and the top's own arrivals, with no figure of an earlier
  run in the configuration, and every top build that reached flat timing met
  the 15 ps limit in its first run. What the method still assumes is in
  `runs/engine-32-clock-alignment.rst`.
* `cfg_retry_limit` keeps 83 ps of its slice budget (85.2 ps over in
  release 1.1).
* `make signoff` shifts a pattern through every chain of both levels' routed
  netlists, and did so in the release build.
* Flat timing across both levels passes at every placement in both modes at
  SS and FF; the specification, the protocol and pipeline models (`make
  model`), the review table with a test for every finding; the bench at both
  levels run whole in both sign-off runs; the four-state reset check; the
  hand-off set (`make views`) with its views timed against the netlists; the
  integration notes (`doc/integration.rst`).

Open:

* The top keeps 9,751 repair buffers against the aim of 6,000
  (`signoff/pending`). Regrouping the scan chains cut the scan hold buffers
  from 2,162 to 367 and the long nets on the upper layers the setup buffers
  from 4,490 to 1,558, but the placement repair buffers the spine's long nets
  for load and slew (5,114) whatever their layer or planned repeaters, and
  the port registers still take 2,033 hold buffers against the 0 ps least
  input delay (`runs/engine-30-repair-buffers.rst`).
* Six least delays of the slice budgets are exceeded by the top (`ntf_*`,
  `idle`, `ntf_valid`, `rfq_valid`, `scan_in`, `scan_out`, by 4.1 to
  70.8 ps); flat timing covers them with at least 11.5 ps of hold
  (`doc/budget.rst`).
* Two bench tests kill their mutants only at exact cycle offsets
  (`doc/verification.rst`); the bench is locked for this release.
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary; the
  two handshake loops are budgeted from their parts (`doc/budget.rst`).
* The top's timing views cannot carry the reset inputs' bound, which
  ignores clock latency; an integrator must time `rst_n` and `axi_aresetn`
  against the netlists (`doc/integration.rst`).

The RTL is frozen as of commit e734919 (`runs/rtl-freeze.rst`) and did not
change in release 1.2.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, memory models, four-state reset check |
| `model/` | Murphi models of the message protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | layout flow: configuration and Tcl hooks by stage, for both levels |
| `scripts/` | the project's own checks and reports: floorplan targets, Vt share, flat timing, port context and budgets, power, scan shift, view timing, repair buffers |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, review table, budgets, models, verification, integration notes |
| `runs/` | run table, records of the runs that decided something, sign-off and flat timing excerpts, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The tools are those of an ASAP7 OpenROAD-flow-scripts installation, Yosys,
Verilator, rumur, and the sign-off command `signoff`, which judges every
level. `tools/README.rst` names the tool that runs each step and its
version.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make model` | the protocol and pipeline model checks |
| `make signoff` | every level from RTL to GDS, then sign-off, the scan shift through every chain of the routed netlists and the project's own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make views` | the sign-off of both levels, then the hand-off set in `build/handoff`: GDS, DEF, LEF, Liberty at three corners for both levels, netlists, SPEF, and an SDC for each mode with every port reference resolved; the top's views are then timed against the netlists |
| `make power-breakdown` | the engine's standard-cell power in the idle check's windows by group of cells, for the top, the slices and the whole engine |
| `make port-context` | the outside delay of every slice port per placement in the flat engine, from which `scripts/budget_table.py` sets and checks the slice's budgets |

`make test` runs the bench and its mutants at both levels under the sign-off command, the
slice through placement, the equivalence proofs of that netlist, the early
sign-off of both levels, and the floorplan check together with its failing
case. It prints `N passed, N failed` and exits non-zero on any failure.
