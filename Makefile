# Signal engine, pws_engine with eight pws_slice partitions, from RTL to GDS.
.DEFAULT_GOAL := help
PYTHON_EXE ?= python3
export PYTHON_EXE

include flow/flow.mk
include tools/sim.mk

SIGNOFF_OUT := build/signoff_runs

.PHONY: help
help:
	@echo "make test      landing checks (CI)"
	@echo "make model     protocol and pipeline model checks"
	@echo "make signoff   every level from RTL to GDS, then sign-off"

# MODELS
.PHONY: model
model:
	$(MAKE) -C model

# LANDING CHECKS
# Each step logs to build/ci/STEP.log and is counted, so one failure does not
# hide the others.
CI_STEPS := bench-slice bench-engine slice-place slice-equivalence early-slice early-engine floorplan floorplan-fails

.PHONY: test $(addprefix ci-,$(CI_STEPS))
test:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -3 build/ci/$$step.log; echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); tail -40 build/ci/$$step.log; echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bench, coverage and mutants run on the released design, the patched
# copy of ECO 1; the frozen bench of release 1.2 is not repeated.
ci-bench-slice: eco-source
	signoff run signoff/pws_slice-$(ECO).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice_bench

ci-bench-engine: eco-source
	signoff run signoff/pws_engine-$(ECO).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/engine_bench

ci-slice-place: slice-ci-place

ci-slice-equivalence: slice-equivalence

ci-early-slice: slice-ci-place
	signoff run signoff/pws_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/slice_early

# The top's synthesis reads the slice's views, here from its placed database.
ci-early-engine: SLICE_VIEW_STAGE = 3_place
ci-early-engine: engine-synth
	signoff run signoff/pws_engine.toml --early $(ENGINE_NETLIST) --out $(SIGNOFF_OUT)/engine_early

ci-floorplan: slice-check

ci-floorplan-fails: check-floorplan-fails

# SIGN-OFF OF EVERY LEVEL
# Release 1.2 is rebuilt from the frozen files and its final DEFs are held to
# the release's own (runs/release-1.2.sha256). ECO 1 (eco/eco1.patch) is then
# made on each routed database, and the ECO'd slice and top are signed off.
# The slice comes first each time, since the top's levels check needs its
# passing run.
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-slice signoff-engine base-slice base-engine base-check views
# The top is built on the slice's views written from sign-off's extraction,
# one corner a run, so that its tree balances against the slice's real
# insertion. The flow's own extraction gives about 13 ps less.
SIGNOFF_FLAGS ?=

# Release 1.2's top is rebuilt on the slice's views from sign-off's
# extraction, which base-slice runs alone; the check of the final DEFs shows
# that the views were the release's.
base-slice:
	$(MAKE) slice-final slice-image
	signoff run signoff/pws_slice.toml --only parasitics --out $(SIGNOFF_DIR)/pws_slice -j 12
	$(MAKE) slice-abstract SLICE_VIEW_EXTRACTION=$(abspath $(SIGNOFF_DIR)/pws_slice/parasitics)

# Release 1.2's own sign-off of each level, which the ECO chain does not need.
signoff-slice: base-slice
	signoff run signoff/pws_slice.toml --out $(SIGNOFF_DIR)/pws_slice $(SIGNOFF_FLAGS)

base-engine: base-slice
	$(MAKE) engine-final engine-image

base-check: base-engine
	sha256sum --check runs/release-1.2.sha256

signoff-engine: base-engine
	signoff run signoff/pws_engine.toml --out $(SIGNOFF_DIR)/pws_engine $(SIGNOFF_FLAGS)

.PHONY: eco-signoff-slice eco-signoff-engine
eco-signoff-slice: base-check
	$(MAKE) eco-slice-reference eco-slice eco-fails eco-slice-image
	signoff run signoff/pws_slice-$(ECO).toml --out $(SIGNOFF_DIR)/pws_slice-$(ECO) $(SIGNOFF_FLAGS)
	$(MAKE) eco-slice-abstract

eco-signoff-engine: eco-signoff-slice
	$(MAKE) eco-engine-reference eco-engine eco-engine-image
	signoff run signoff/pws_engine-$(ECO).toml --out $(SIGNOFF_DIR)/pws_engine-$(ECO) $(SIGNOFF_FLAGS)

# The project's checks run on the ECO'd design: the four-state reset check
# on the patched RTL, the scan shift through every chain of both routed
# netlists, and flat timing, idle power and figures from both sign-off runs.
ECO_CHECKS = CHECKS_BUILD=$(abspath $(ECO_BUILD))/checks SLICE_SIGNOFF=$(abspath $(SIGNOFF_DIR))/pws_slice-$(ECO) \
  ENGINE_SIGNOFF=$(abspath $(SIGNOFF_DIR))/pws_engine-$(ECO) SLICE_VIEWS=$(abspath $(ECO_BUILD))/pws_slice/views \
  POWER_SOURCE=$(abspath $(ECO_BUILD))/source

signoff: eco-signoff-engine
	$(MAKE) xcheck SIM_SOURCE=$(ECO_BUILD)/source SIM_DIR=$(ECO_BUILD)/tb
	$(MAKE) scan-shift-engine SCAN_STAGE=6_final SCAN_DIR=$(ECO_BUILD)/scan \
	  SCAN_SLICE_BASE=build/pws_slice/results/asap7/pws_slice/$(ECO) SCAN_ENGINE_BASE=build/pws_engine/results/asap7/pws_engine/$(ECO) \
	  SCAN_SLICE_CHAINS=build/pws_slice/results/asap7/pws_slice/base/scan_chains.txt \
	  SCAN_ENGINE_CHAINS=build/pws_engine/results/asap7/pws_engine/base/scan_chains.txt \
	  SCAN_SLICE_LEF=$(ECO_BUILD)/pws_slice/views/pws_slice.lef SIM_SOURCE=$(ECO_BUILD)/source
	$(MAKE) checks CHECK_INPUTS=final $(ECO_CHECKS)

# HAND-OFF VIEWS
# The hand-off set is that of the ECO'd design. The top's own views come
# from its final database, each corner in a session of its own, as the
# slice's do. Both levels' views are written from sign-off's extraction, and
# the top's are then timed against the netlists of both levels.
HANDOFF := build/handoff
ENGINE_FINAL = $(ECO_ENGINE_RESULTS)/6_final
ECO_SIGNOFF_SLICE = $(SIGNOFF_DIR)/pws_slice-$(ECO)
ECO_SIGNOFF_ENGINE = $(SIGNOFF_DIR)/pws_engine-$(ECO)

views: eco-signoff-engine
	mkdir -p $(HANDOFF)
	cp $(ENGINE_FINAL).gds $(HANDOFF)/pws_engine.gds
	cp $(ENGINE_FINAL).def $(HANDOFF)/pws_engine.def
	cp $(ECO_SIGNOFF_ENGINE)/layout/final.v $(HANDOFF)/pws_engine.v
	cp $(ECO_SIGNOFF_SLICE)/layout/final.v $(HANDOFF)/pws_slice.v
	for corner in SS TT FF; do \
	  cp $(ECO_SIGNOFF_ENGINE)/parasitics/$$corner.spef $(HANDOFF)/pws_engine_$$corner.spef; \
	  cp $(ECO_SIGNOFF_SLICE)/parasitics/$$corner.spef $(HANDOFF)/pws_slice_$$corner.spef; \
	done
	cp $(ECO_SLICE_VIEWS)/pws_slice.lef $(ECO_SLICE_VIEWS)/pws_slice_*.lib $(HANDOFF)/
	$(MAKE) engine-abstract engine-handoff-sdc ENGINE_VIEWS=$(abspath $(HANDOFF)) \
	  ENGINE_RESULTS=$(ECO_ENGINE_RESULTS) SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	  ENGINE_VIEW_EXTRACTION=$(abspath $(ECO_SIGNOFF_ENGINE)/parasitics)
	$(MAKE) view-timing view-timing-fails $(ECO_CHECKS)
