# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Top layout, routed: eight slices in two rows about the spine, update ports west, host ports east, AXI north](runs/pws_engine.png)

The picture is the routed top of run engine-22 (713.88 x 356.94 um), with
the eight slices as their abstracts; `runs/pws_slice.png` shows the routed
slice (148.5 um square).

Both levels are signed off: `make signoff` on commit 6b7460c rebuilt the
slice and the top from their flows and ended with SIGNOFF PASS for the
slice (28 checks) and for the top (30 checks, DRC, LVS and `levels`
included). The slice rebudget is still open, and is listed below and in
`signoff/pending`.

## Targets and results

The figures come from the whole sign-off runs of `make signoff` on commit
6b7460c (`build/signoff/pws_slice` on the layout of slice-12, rebuilt as
run slice-15, and `build/signoff/pws_engine` on the layout of engine-22,
rebuilt as run engine-22p; verdict lines in `runs/signoff-pws_slice.txt`
and `runs/signoff-pws_engine.txt`, record in `runs/engine-22-signoff.rst`).
Flat timing, clock arrival, idle power and the Vt share come from the
project's own checks on the final netlists of both levels in the same
build (`make checks`). Mutation scores after the last bench tests come from
`--only lock,design,bench,coverage,mutants` runs on commit cff03e1. The
memories have only a typical view, so power and drop that include them are
estimates.

| target | limit | pws_slice | pws_engine |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (30 checks) |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +54.1 ps | +35.8 ps |
| hold at FF | slack >= 0 | +11.0 ps | +15.3 ps |
| flat timing across both levels, SS and FF, both modes | slack >= 0 | | +23.5 ps setup (SS), +11.3 ps hold (FF), `runs/flat-timing-engine-22.txt` |
| clock arrival of slice and AXI registers against the top's core registers (medians) | within 30 ps | | +25.4 ps at SS, +22.4 ps at FF (`u_slice_3`) |
| cells | 24,000 / 14,000 planned (x1.5 at most) | 23,910 | 27,007 of its own, 218,235 in all |
| SLVT share | <= 25% of cells | 1.0% | 8.9% (2.4% with the slices) |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| idle standard-cell power | <= 15% of full load | | 13.1% (9.9 of 75.7 mW, typical corner) |
| static IR drop | 0.8% slice, 1.7% top | 0.30% | 1.53% (VDD), 1.45% (VSS) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square; 2:1 | 148.5 x 148.5 um, 57.6% | 713.88 x 356.94 um, 2.000, 50.2 um spine |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.7% | 99.7%, 99.2% |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 80% (whole run); 90%, 85% (last bench) | 86.7%, 80% (whole run); 90%, 90% (last bench) |

## What is closed and what is open

Closed: both levels, each of which passes its whole sign-off in one
build; the specification, the protocol and pipeline models (`make model`),
the review table with a test for every finding, the bench at both levels,
scan chains at both levels with the scan shift through every chain of the
final netlists, the four-state reset check, the top at the planned 50 um
spine with no router violation, flat timing across both levels with the
clock arrival of every placement, and the hand-off set (`make views`),
whose timing views match the netlists of both levels within 4.3 ps at every
port bit (`runs/view-timing-engine-22.txt`).

Open, each with its figure in `signoff/pending` or `doc/verification.rst`:

* The slice rebudget. Flat timing of this first assembly is kept in
  `runs/flat-timing-engine-22.txt`; the slice's port budgets are then set
  from it, the slice closed again and the top reassembled.
* Two surviving mutants of the slice (12 and 106 in the last draw) have
  neither a killing test nor a firm argument (`doc/verification.rst`
  lists the tests tried), although both levels meet the bars. The six
  tests that were added after the whole sign-off runs passed in the RTL
  and gate-level benches, run alone (`--only gatesim` and
  `--only lock,design,bench,coverage,mutants`), not in a whole run.
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary, and
  carry their own budgets (`doc/budget.rst`).
* The top's timing views cannot carry the reset inputs' bound, which
  ignores clock latency; an integrator must time `rst_n` and `axi_aresetn`
  against the netlists (`doc/integration.rst`).
* The slice's views, from which the top was built, come from the flow's own
  extraction, which gives a clock tree 10 to 20 ps less insertion than
  sign-off's. Flat timing with sign-off's extraction passes, and the
  hand-off views are written from sign-off's extraction at both levels.
* Every slice's registers arrive after the top's, by up to 25.4 ps at SS,
  which uses most of the 30 ps allowed.

The RTL is frozen as of commit e734919 (`runs/rtl-freeze.rst`): from then
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, memory models, four-state reset check |
| `model/` | Murphi models of the message protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | layout flow: configuration and Tcl hooks by stage, for both levels |
| `scripts/` | the project's own checks: floorplan targets, Vt share, flat timing, power, scan shift |
| `signoff/` | sign-off configuration of each level, locked limits, pending items |
| `doc/` | plan, interface, review table, budgets, models, integration notes |
| `runs/` | run table and records of the runs that decided something |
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
| `make signoff` | every level from RTL to GDS, then sign-off and the project's own checks |
| `make views` | the sign-off of both levels, then the hand-off set in `build/handoff`: GDS, DEF, LEF, Liberty at three corners, netlists, SPEF, and an SDC for each mode with every port reference resolved; the views are then timed against the netlists |

`make test` runs the bench and its mutants at both levels under the sign-off command, the
slice through placement, the equivalence proofs of that netlist, the early
sign-off of both levels, and the floorplan check together with its failing
case. It prints `N passed, N failed` and exits non-zero on any failure.
