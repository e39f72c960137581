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
	signoff run signoff/pws_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice_bench

ci-bench-engine:
	signoff run signoff/pws_engine.toml --only lock,design,bench --out $(SIGNOFF_OUT)/engine_bench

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
