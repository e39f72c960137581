# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Routed top of release 1.1: eight slices in two rows about the spine, update ports west, host ports east, AXI north](runs/pws_engine.png)

The picture is the routed top of release 1.1 (713.88 x 356.94 um), with the
eight slices as their abstracts; `runs/pws_slice.png` shows the routed slice
(148.5 um square).

Release 1.1 is commit e622343. On a clean clone of it, with an empty build
folder and eight flow threads, `make -k signoff views SIGNOFF_FLAGS=--record`
rebuilt both levels from RTL to GDS: the slice on the ports rebudgeted from
the first assembly, its views written from sign-off's extraction one corner
a run, and the top on those views. Sign-off ended with SIGNOFF PASS for
`pws_slice` and SIGNOFF PASS for `pws_engine`, and the project's own checks
passed, flat timing across both levels included, with every slice's
registers within 10.4 ps (SS) and 11.4 ps (FF) of the top's
(`runs/release-1.1.rst`). The sign-off command's release runs, which
fail on any open item, then passed at both levels on the same build. The
commits after e622343 hold the figures and records of that build and
change no RTL, constraint or layout script.

## Targets and results

The figures come from the release build unless a row names another run:
the whole sign-off runs of both levels (verdict lines in
`runs/signoff-pws_slice.txt` and `runs/signoff-pws_engine.txt`) and the
project's own checks on their final netlists (`make checks`, flat timing in
`runs/flat-timing-engine-29.txt`, which the release build reproduced byte
for byte). The memories have only a typical view, so power and drop that
include them are estimates.

| target | limit | pws_slice | pws_engine |
|---|---|---|---|
| sign-off verdict, release build | SIGNOFF PASS | PASS (27 checks); PASS with the release bars (28 checks, record included) | PASS (28 checks, DRC, LVS and `levels` included); PASS with the release bars (29 checks) |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +26.2 ps | +31.0 ps |
| hold at FF | slack >= 0 | +13.1 ps | +12.4 ps |
| flat timing across both levels, SS and FF, both modes | slack >= 0 at every placement | | +35.1 ps setup (SS), +13.1 ps hold (FF); each placement beside the first assembly in `runs/flat-compare-engine-22-29.txt` |
| clock arrival of each slice's registers against the top's core registers (medians) | within 15 ps | | -10.4 ps at SS (`u_slice_7`), +11.4 ps at FF (`u_slice_3`); AXI registers +6.6 ps (SS), -10.9 ps (FF) |
| slice port budgets | set once from the worst flat context | 19 rows, `doc/budget.rst` | exceeded by the top at 3 rows, covered by flat timing |
| cells after synthesis | planned 24,000 (slice) and 27,000 (top, corrected from 14,000); at most 1.5 times the locked 48,000 and 28,000 | 25,024 | 27,010 (26,998 without buffers and ties, ceiling 42,000); 227,190 with the eight slices |
| SLVT share | <= 25% of cells | 5.2% of the final netlist | 1.8% of the top's cells; 4.7% of the whole engine |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| idle standard-cell power | <= 15% of full load | | 13.2% (9.95 of 75.66 mW, typical corner) |
| static IR drop | 0.8% slice, 1.7% top | 0.27% (VDD), 0.25% (VSS) | 1.53% (VDD), 1.45% (VSS) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square, at most 22,100 um2; 2:1, at most 255,000 um2 | 148.5 x 148.5 um (22,052 um2) | 713.88 x 356.94 um (254,812 um2), 50.2 um spine |
| starting utilization | 53% | **54.5%** (window 52 to 55%), 57.7% after placement | |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.7% | 99.7%, 99.2% |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 90% | 90%, 90% |
| repair buffers at the top | | | 12,403 of 40,642 placed logic cells, 0.83 of the top's 11.15 mW (`runs/engine-22-repair-buffers.rst`); 19,144 in release 1.0 |

## What is closed and what is open

Closed: both levels pass their whole sign-off from one build; the slice's
ports were rebudgeted once from the worst of the eight placements
(`doc/budget.rst`), the slice closed again on them and the top rebuilt on
slice views written from sign-off's extraction; flat timing across both
levels passes at every placement in both modes at SS and FF; every slice's
registers arrive within 15 ps of the top's core registers at SS and FF,
since the tree stage gives each slice's clock buffer and gate the
threshold flavours that align it and aims the AXI tree's root delay
(`runs/engine-24-clock-alignment.rst`); the specification, the protocol
and pipeline models (`make model`), the review table with a test for every
finding, S4 to S6 included; the bench at both levels, with the two slice
mutants that had no test now killed, run whole in both sign-off runs; scan
chains with the scan shift through every chain of the final netlists, and
the four-state reset check; the hand-off set (`make views`), whose timing
views match the netlists of both levels at every port bit
(`runs/view-timing-engine-29.txt`); the integration notes
(`doc/integration.rst`).

Open:

* The top exceeds three of the slice's budgets (`cfg_retry_limit` by
  85.2 ps through a chain of small repair buffers, and the scan ports'
  least delays by 26.5 and 54.3 ps), which flat timing covers with slack
  (`doc/budget.rst`).
* The top's repair buffers: 12,403 of 40,642 placed logic cells, down from
  19,144 by leaving out the repair on global-route estimates; hold on the
  scan neighbours and on the 0 ps least input delays still takes 3,799 of
  them (`runs/engine-22-repair-buffers.rst`).
* The slice clock alignment rests on figures measured on earlier runs (the
  insertion beyond each slice's clock driver, the estimate's drift against
  sign-off's extraction, the AXI tree's drift), written in the top's
  configuration; the AXI drift varied by 11 ps between runs. A change to the
  top's tree asks for those figures to be measured again from flat timing,
  which prints them.
* The slice's starting utilization is 54.5%, against the 53% that set its
  frozen outline, because synthesis to the new budgets gives 3,418 um2 of
  cells against the planned 3,100 (the floorplan check's window is 52% to
  55%).
* Two bench tests kill their mutants only at exact cycle offsets
  (`doc/verification.rst`).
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
