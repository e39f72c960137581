# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Routed top of release 1.0: eight slices in two rows about the spine, update ports west, host ports east, AXI north](runs/pws_engine.png)

The picture is the routed top of release 1.0 (713.88 x 356.94 um), with the
eight slices as their abstracts; `runs/pws_slice.png` shows the routed slice
(148.5 um square).

Release 1.0 is commit 1fd4ec6. On a clean clone of it, with an
empty build folder and eight flow threads, `make -k signoff views
SIGNOFF_FLAGS=--record` rebuilt both levels from RTL to GDS after the
slice's ports were rebudgeted from the first assembly, and sign-off ended
with SIGNOFF PASS for `pws_slice` and SIGNOFF PASS for `pws_engine`
(`runs/release-1.0.rst`). One of the project's own checks fails: flat timing
reads the outer slices' registers up to 19.1 ps after the top's, against a
15 ps target, which three attempts did not close (`signoff/pending`). The
release is therefore not signed off, and the release runs of the sign-off
command (`--release`), which fail on any open item, were not run. The
commits after 1fd4ec6 add the records of that build, four bench tests run
on their own (at RTL and at gate level on the release netlists) and
documents; none changes the RTL, the constraints or the layout scripts.

## Targets and results

The figures come from the release build unless a row names another run:
the whole sign-off runs of both levels (verdict lines in
`runs/signoff-pws_slice.txt` and `runs/signoff-pws_engine.txt`) and the
project's own checks on their final netlists (`make checks`, flat timing in
`runs/flat-timing-engine-23.txt`). The mutation scores of the last bench,
whose tests came after the release commit, are from `--only
lock,design,bench,coverage,mutants` runs on commit 6aebb17. The memories
have only a typical view, so power and drop that include them are
estimates.

| target | limit | pws_slice | pws_engine |
|---|---|---|---|
| sign-off verdict, release build | SIGNOFF PASS | PASS (27 checks) | PASS (28 checks, DRC, LVS and `levels` included) |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +26.2 ps | +23.6 ps |
| hold at FF | slack >= 0 | +13.1 ps | +13.9 ps |
| flat timing across both levels, SS and FF, both modes | slack >= 0 at every placement | | +17.5 ps setup (SS), +13.1 ps hold (FF); each placement in `runs/flat-compare-engine-22-23.txt` |
| clock arrival of each slice's registers against the top's core registers (medians) | within 15 ps | | **+16.5 ps at SS, +19.1 ps at FF** (`u_slice_3`), open |
| slice port budgets | set once from the worst flat context | 19 rows, `doc/budget.rst` | exceeded by the reassembled top at 4 rows, covered by flat timing |
| cells after synthesis | planned 24,000 (slice) and 27,000 (top, corrected from 14,000); at most 1.5 times the locked 48,000 and 28,000 | 25,024 | 27,010 (26,998 without buffers and ties, ceiling 42,000); 227,190 with the eight slices |
| SLVT share | <= 25% of cells | 6.9% | 0.4% |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| idle standard-cell power | <= 15% of full load | | 13.2% (10.0 of 76.0 mW, typical corner) |
| static IR drop | 0.8% slice, 1.7% top | 0.27% (VDD), 0.25% (VSS) | 1.53% (VDD), 1.45% (VSS) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square, at most 22,100 um2; 2:1, at most 255,000 um2 | 148.5 x 148.5 um (22,052 um2) | 713.88 x 356.94 um (254,812 um2), 50.2 um spine |
| starting utilization | 53% | **54.5%** (window 52 to 55%), 57.7% after placement | |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.7% | 99.7%, 99.2% |
| mutants | 85% of 30, 70% of 20 control | 90%, 85% (release run); 93.3%, 90% (bench of 6aebb17) | 90%, 90% (both) |
| repair buffers at the top | | | 19,144 of 47,379 placed logic cells (`runs/engine-22-repair-buffers.rst`) |

## What is closed and what is open

Closed: both levels pass their whole sign-off from one build; the slice's
ports were rebudgeted once from the worst of the eight placements
(`doc/budget.rst`), the slice closed again on them and the top rebuilt on
slice views written from sign-off's extraction; flat timing across both
levels passes at every placement in both modes at SS and FF; the
specification, the protocol and pipeline models (`make model`), the review
table with a test for every finding, S4 to S6 included; the bench at both
levels, with the two slice mutants that had no test now killed; scan chains
with the scan shift through every chain of the final netlists, and the
four-state reset check; the hand-off set (`make views`), whose timing views
match the netlists of both levels at every port bit
(`runs/view-timing-engine-23.txt`); the integration notes
(`doc/integration.rst`).

Open:

* The slices' clock arrival. The views from sign-off's extraction brought
  the largest offset of a slice's registers from the top's down from +25.4
  to +16.5 ps at SS and from +22.4 to +19.1 ps at FF, over the 15 ps
  target. The tree builder leaves the outer slices' clock pins 13 ps after
  the middle ones; a tighter skew limit and evening the built tree did not
  help (`runs/engine-23-reassembly.rst`, `signoff/pending`).
* The reassembled top exceeds four of the slice's new budgets (request
  inputs by 4.3 ps, `cfg_retry_limit` by 18.7 ps, the scan ports' least
  delays), which flat timing covers with slack (`doc/budget.rst`).
* The top's repair buffers: 19,144 of 47,379 placed logic cells, counted by
  cause in `runs/engine-22-repair-buffers.rst`. Leaving out the repair on
  global-route estimates saved a third of them (run engine-23b) but left 6
  ps of setup slack, and was not taken without a flat run of its own.
* The slice's starting utilization is 54.5%, against the 53% that set its
  frozen outline, because synthesis to the new budgets gives 3,418 um2 of
  cells against the planned 3,100 (the floorplan check's window is 52% to
  55%).
* The new bench tests ran at RTL in both benches and at gate level
  (`--only gatesim` on the release netlists); the whole sign-off runs of the
  release used the bench before them. Two of them kill their mutants only at
  exact cycle offsets (`doc/verification.rst`).
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary; the
  two handshake loops are budgeted from their parts (`doc/budget.rst`).
* The top's timing views cannot carry the reset inputs' bound, which
  ignores clock latency; an integrator must time `rst_n` and `axi_aresetn`
  against the netlists (`doc/integration.rst`).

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
| `make signoff` | every level from RTL to GDS, then sign-off and the project's own checks; `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make views` | the sign-off of both levels, then the hand-off set in `build/handoff`: GDS, DEF, LEF, Liberty at three corners for both levels, netlists, SPEF, and an SDC for each mode with every port reference resolved; the top's views are then timed against the netlists |
| `make port-context` | the outside delay of every slice port per placement in the flat engine, from which `scripts/budget_table.py` sets and checks the slice's budgets |

`make test` runs the bench and its mutants at both levels under the sign-off command, the
slice through placement, the equivalence proofs of that netlist, the early
sign-off of both levels, and the floorplan check together with its failing
case. It prints `N passed, N failed` and exits non-zero on any failure.
