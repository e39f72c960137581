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

ci-bench-slice:
	signoff run signoff/pws_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice_bench

ci-bench-engine:
	signoff run signoff/pws_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/engine_bench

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
# The slice first, since the top's levels check needs its passing run.
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-slice signoff-engine views
# The top is built on the slice's views written from sign-off's extraction,
# one corner a run, so that its tree balances against the slice's real
# insertion. The flow's own extraction gives about 13 ps less.
SIGNOFF_FLAGS ?=

signoff-slice:
	$(MAKE) slice-final slice-image
	signoff run signoff/pws_slice.toml --out $(SIGNOFF_DIR)/pws_slice $(SIGNOFF_FLAGS)
	$(MAKE) slice-abstract SLICE_VIEW_EXTRACTION=$(abspath $(SIGNOFF_DIR)/pws_slice/parasitics)

signoff-engine: signoff-slice
	$(MAKE) engine-final engine-image
	signoff run signoff/pws_engine.toml --out $(SIGNOFF_DIR)/pws_engine $(SIGNOFF_FLAGS)

# The scan shift runs through every chain of the routed netlists.
signoff: signoff-engine
	$(MAKE) xcheck
	$(MAKE) scan-shift-engine SCAN_STAGE=6_final
	$(MAKE) checks CHECK_INPUTS=final SLICE_SIGNOFF=$(abspath $(SIGNOFF_DIR)/pws_slice) \
	  ENGINE_SIGNOFF=$(abspath $(SIGNOFF_DIR)/pws_engine)

# HAND-OFF VIEWS
# The top's own views come from its final database, each corner in a
# session of its own, as the slice's do. Both levels' views are written
# from sign-off's extraction, and the top's are then timed against the
# netlists of both levels.
HANDOFF := build/handoff
ENGINE_FINAL := $(ENGINE_RESULTS)/6_final

views: signoff-engine
	mkdir -p $(HANDOFF)
	cp $(ENGINE_FINAL).gds $(HANDOFF)/pws_engine.gds
	cp $(ENGINE_FINAL).def $(HANDOFF)/pws_engine.def
	cp $(SIGNOFF_DIR)/pws_engine/layout/final.v $(HANDOFF)/pws_engine.v
	cp $(SIGNOFF_DIR)/pws_slice/layout/final.v $(HANDOFF)/pws_slice.v
	for corner in SS TT FF; do \
	  cp $(SIGNOFF_DIR)/pws_engine/parasitics/$$corner.spef $(HANDOFF)/pws_engine_$$corner.spef; \
	  cp $(SIGNOFF_DIR)/pws_slice/parasitics/$$corner.spef $(HANDOFF)/pws_slice_$$corner.spef; \
	done
	cp $(SLICE_VIEWS)/pws_slice.lef $(SLICE_VIEWS)/pws_slice_*.lib $(HANDOFF)/
	$(MAKE) engine-abstract engine-handoff-sdc ENGINE_VIEWS=$(abspath $(HANDOFF)) \
	  ENGINE_VIEW_EXTRACTION=$(abspath $(SIGNOFF_DIR)/pws_engine/parasitics)
	$(MAKE) view-timing view-timing-fails
