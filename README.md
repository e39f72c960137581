# Put-with-signal and remote-wait engine

`pws_engine` keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same `SET` and `ADD`
updates to them, and notifies the host when a word meets the condition of a
wait that the host armed. It is built in ASAP7 at 830 MHz as a top level with
eight hardened copies of one partition, `pws_slice`. Each slice caches 1,024
words in four ways of 256 sets, in eight SRAM macros, so the engine holds
8,192 words in 64 macros.

![Routed top of release 1.5: eight slices in two rows about the spine, update ports west, host ports east, AXI north](runs/pws_engine.png)

The picture is the routed top of release 1.5 (713.88 x 356.94 um), with the
eight slices as their abstracts; `runs/pws_slice.png` shows the routed slice
(148.5 um square).

Release 1.5 is commit fc6a6ae. It is a new run of both levels from RTL,
with the outline, floorplan and flow settings of release 1.4. Only the
top's RTL changed: after every core reset the refill generation is held,
with no refill request sent and all refill data dropped, until one of its
16 values has no request owed, and the generation then takes that value.
Refill data owed to a request issued before a core reset is therefore
dropped after any number of core resets, however many values hold answers.
A reset of both domains at once is a power-up reset and clears the counts
of owed requests (`doc/interface.rst`, sections Refills and Resets, give
the rule, when requests wait and the limits on the two resets).

Release 1.4 (commit 0846bb4) brought the generation's counts, `MERGES`
counted only for `ADD`s applied to a `VALID` word, eight update entries a
slice and the 10% derate of the memories' setup and hold checks
(`runs/release-1.4.rst`).

Release 1.3's counter loads and `MASKED` rule now stand in `rtl/` and `tb/`
themselves. Its ECO scripts, patch and configurations (`eco/eco1.patch`,
`flow/eco.mk`, `flow/scripts/eco_*.tcl`, `scripts/eco_points.py`,
`scripts/eco_image.py`, `signoff/*-eco1.toml`, `designs/*-eco1.json` and
`runs/release-1.2.sha256`) stay in the tree for the record. They are not
part of the build or of CI, and they run at commit 1fdafc9, where `make
signoff` rebuilt release 1.2 and made the ECO on it.

On a clean clone of fc6a6ae, with an empty build folder, `make -k signoff
views SIGNOFF_FLAGS="--record -j 12"` built both levels from RTL, signed
both off and wrote the hand-off set; the record is `runs/release-1.5.rst`.
The commits after fc6a6ae hold the figures and records of that build and
change no RTL, testbench, constraint or layout script.

## Targets and results

The figures come from the release build of fc6a6ae unless a row names
another run, each beside release 1.4's (`runs/release-1.4.rst`). The
memories have only a typical view, so power and drop that include them are
estimates. The sign-off command does not measure every target as the
specification states it, and those stand in the project's own checks: the
floorplan check holds the starting utilization, the figures check the
repair buffers and the power, and flat timing the clock arrival.

| target | limit | pws_slice, 1.5 (1.4) | pws_engine, 1.5 (1.4) |
|---|---|---|---|
| sign-off verdict, release build | SIGNOFF PASS | PASS (27 checks); PASS with the release bars (28 checks, record included) | PASS (28 checks, DRC, LVS and `levels` included); PASS with the release bars (29 checks, record included) |
| equivalence with the RTL's synthesis | proved | PASS | PASS |
| core clock, setup at SS with 5% OCV | 830 MHz, slack >= 0 | +21.2 ps (+21.2), with the memories' setup check derated by 10% | +28.4 ps (+17.0) |
| hold at FF | slack >= 0 | +12.9 ps (+12.9) | +14.0 ps (+15.6) |
| flat timing across both levels, SS and FF, both modes | slack >= 0 at every placement | | +20.9 ps setup at SS, worst inside a slice; +12.9 ps hold at FF (+20.9, +12.9); `runs/flat-timing-release-1.5.txt` |
| clock arrival of each slice's registers and of the AXI registers against the top's core registers (medians) | within 15 ps at SS and FF | | slices -10.8 to +1.3 ps at SS and at worst -12.2 ps at FF; AXI registers -2.0 and -6.4 ps (-2.2 and +1.1) |
| starting utilization | 53% within half a point, frozen outline | 52.9% at floorplan (52.9%), 55.6% placed | |
| engine standard-cell power, bench workload windows, typical corner | idle at most 15% of full load | | 41.31 mW (41.76), idle 5.24 mW (5.68), 12.7% (13.6%) |
| repair buffers at the top | at most 6,000 | | **9,913** (9,931); `signoff/pending` |
| slice port budgets | set once from the worst flat context | 19 rows, `doc/budget.rst`, not measured again | exceeded by the top at 6 least-delay rows in release 1.2, covered by flat timing |
| cells after synthesis | planned 20,000 (slice) and 37,000 (top, `doc/plan.rst`); at most 1.5 times the locked 48,000 and 28,000 | 20,016 (20,016) | 34,881 (36,689): the request queues at eight entries a slice and the generation's counts |
| SLVT share | <= 25% of cells | 5.3% of the final netlist's 24,250 | 1.6% of the top's 47,768 cells; 4.6% of the whole engine's 241,768 (figures check) |
| update throughput | >= 1.66 G/s | 1.66 (bench workload) | 1.66 |
| update rates (bench `order` run) | one a cycle into one slice, about 1.8 a cycle at random addresses | 1.000 a hot word's ADDs, 2.000 random (same) | same bench |
| snoop response | <= 10 cycles | | 9 cycles at worst (bench, every snoop) |
| static IR drop | 0.8% slice, 1.7% top | 0.30% (0.30%) | 1.42% (1.42%) |
| DRC, LVS, routing | clean | clean | clean (0 DRC, 0 router violations, LVS by trace) |
| outline | near-square, at most 22,100 um2; 2:1, at most 255,000 um2 | 148.5 x 148.5 um (22,052 um2) | 713.88 x 356.94 um (254,812 um2) |
| channels between slices | <= 12 um | | 11.77 um |
| coverage | 90% lines and branches | 99.9%, 99.7% (99.9%, 99.7%) | 99.7%, 99.2% (99.6%, 98.6%) |
| mutants | 85% of 30, 70% of 20 control | 93.3%, 90% (93.3%, 90%) | 96.7%, 90% (96.7%, 90%) |

## What is closed and what is open

Closed in release 1.5:

* Refill data owed to a request issued before a core reset is never taken
  as current, however many generation values hold answers: the bench holds
  answers of all sixteen values, makes one more core reset and gives the
  held answer of the reused id first, and this case fails on release 1.4's
  RTL and passes now (`doc/verification.rst`). In every run the bench
  checks that no request leaves while every value is owed, that no id still
  owed is issued again, and that each core reset takes the nearest value
  with nothing owed.
* Both levels pass sign-off from a clean build, and the project's checks
  pass: flat timing in all four sessions, clock arrival at both corners,
  idle power (12.7%), the scan shift through every chain and the
  four-state reset check.
* The hand-off views agree with the netlists within the limits at every
  port bit (`runs/view-timing-release-1.5.txt`), so `make views` passes.

Closed in release 1.4 and still true: `MERGES` counts only `ADD`s applied
to a `VALID` word, a hot word's ADDs run at one a cycle and random words at
two, the memories' setup and hold checks are derated by 10% (the slice's
sign-off report gives the memory's setup check as 55 ps), and the AXI clock
enters the spine through a buffer below its pin (`runs/engine-40-41.rst`).

Open:

* The rule for refill data places limits on the host and on the two
  resets (`doc/interface.rst`, Resets). Why the resets have limits is
  recorded in `runs/reset-limits-1.5.rst`.
* The 10% derate of the memories' checks has no bench test, since the
  bench cannot see timing, and no project check was written that fails
  without it.
* The top keeps 9,913 repair buffers against the aim of 6,000
  (`signoff/pending`). Release 1.2's analysis still describes them: the
  placement repair buffers the spine's long nets for load and slew (5,959),
  and the port registers take hold buffers against the 0 ps least input
  delay (1,678 of the 2,330 hold buffers serve paths from an input port).
* Idle power is 12.7% of full load, against 10.6% before the queues'
  registers were doubled in release 1.4; the limit is 15%.
* The slice budgets, the six least delays that the top exceeds and the
  power breakdown by group were not measured again for releases 1.4 and
  1.5 (`doc/budget.rst`).
* The bench leaves some cases of the reset rules untested, among them a
  request that waits as a pending refetch during a generation hold
  (`doc/verification.rst`, section Gaps).
* Two bench tests of release 1.2 kill their mutants only at exact cycle
  offsets (`doc/verification.rst`).
* `ntf_ready` and `rfq_ready` are not registered at the slice boundary; the
  two handshake loops are budgeted from their parts (`doc/budget.rst`).
* The top's timing views cannot carry the reset inputs' bound, which
  ignores clock latency; an integrator must time `rst_n` and `axi_aresetn`
  against the netlists (`doc/integration.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, reference model, memory models, four-state reset check |
| `eco/` | the patch of release 1.3's ECO (`eco1.patch`), for the record; it runs at commit 1fdafc9 |
| `model/` | Murphi models of the message protocol and the slice pipeline (`make model`) |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | layout flow: configuration and Tcl hooks by stage, for both levels |
| `scripts/` | the project's own checks and reports: floorplan targets, Vt share, flat timing, port context and budgets, power, scan shift, view timing, repair buffers |
| `signoff/` | sign-off configuration of each level (and of release 1.3's ECO'd levels, for the record), locked limits, pending items |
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
| `make signoff` | both levels from RTL to GDS and their sign-off, the slice first, with the top built on the slice's views from sign-off's extraction; then the four-state reset check, the scan shift through every chain of both routed netlists and the project's own checks. `SIGNOFF_FLAGS` passes `--record` or `--release` to both sign-off runs |
| `make views` | the hand-off set in `build/handoff`: GDS, DEF, LEF, Liberty at three corners for both levels, netlists, SPEF, and an SDC for each mode with every port reference resolved; the top's views are then timed against the netlists |
| `make power-breakdown` | the engine's standard-cell power in the idle check's windows by group of cells, for the top, the slices and the whole engine |
| `make port-context` | the outside delay of every slice port per placement in the flat engine, from which `scripts/budget_table.py` sets and checks the slice's budgets |

`make test` runs the bench with coverage and mutants at both levels under
the sign-off command, the slice through placement, the equivalence proofs
of that netlist, the early sign-off of both levels, and the floorplan check
together with its failing case. It prints `N passed, N failed` and exits
non-zero on any failure.
