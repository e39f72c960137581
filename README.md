# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Slice layout, routed: four memory columns at the sides, logic in the centre, ports on the south edge](runs/pws_slice.png)

The picture is the routed `pws_slice` (148.5 um square). `runs/pws_engine.png` shows the routed top of run engine-13, which still has router faults and no GDS.

The design is **not signed off**. What is closed and what is open is listed
below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off run `build/signoff_runs/slice_record` of the
slice (the layout of commit 4c24554, run `slice-11` in `runs/runs.csv`) and
from the runs named in `runs/runs.csv` for the top. Estimates rest on a
placed top or on the memories' typical-only view.

| target | limit | pws_slice | pws_engine |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (27 checks) | not run on a routed top |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +24.8 ps | +52.9 ps, flow extraction (engine-13) |
| hold at SS and FF | slack >= 0 | +12.9 ps (FF) | +6.6 ps, flow extraction (engine-13) |
| cells | 24,000 / 14,000 planned | 23,905 (`REFILL_DEPTH` 8) | 23,522 of its own |
| SLVT share | <= 25% of cells | 9.5% | 5.6% (engine with slices 8.9%) |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| snoop response | <= 10 cycles | 4 cycles in the slice | 8 cycles (assertion on every snoop) |
| idle standard-cell power | <= 15% of full load | | 8.7%, estimate (placed top, no top tree) |
| static IR drop | 0.8% slice, 1.7% top | 0.30% | not measured |
| DRC, LVS, routing | clean | clean | 41 router markers, 44 open connections (engine-13) |
| outline | near-square; 2:1 | 148.5 x 148.5 um, 59.3% | 794.88 x 397.44 um, 2.000 |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.3% | 99.5%, 98.7% (run verif_engine_final) |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 80% | 86.7%, 80% (run verif_engine_final) |
| flat timing across levels | slack >= 0 | | not run on a routed top |

## What is closed and what is open

Closed: the slice, which passes its whole sign-off; the specification, the
protocol and pipeline models (`make model`), the review table with a test
for every finding, the bench at both levels, and the top through its clock
tree with scan chains through the slices and the AXI tree balanced to the
core tree.

Open, each with its figure in `signoff/pending`:

* The top is not clean. The slices were first placed in an order that did
  not match the RTL's columns, so most column logic was wired to a slice in
  another column and global routing overflowed (`runs/engine-11-route.rst`).
  With that corrected, the top routes with a 91 um spine, not the planned
  50 um, and leaves 41 router markers and 44 open connections in the middle
  of the spine (`runs/engine-13-route.rst`).
* The top's sign-off, flat timing across the levels on the routed top, the
  slice rebudget, the top's IR drop and the hand-off views (`make views`)
  are not done.
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary, and
  carry their own budgets (`doc/budget.rst`).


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

`make test` runs the bench and its mutants at both levels under the sign-off command, the
slice through placement, the equivalence proofs of that netlist, the early
sign-off of both levels, and the floorplan check together with its failing
case. It prints `N passed, N failed` and exits non-zero on any failure.
