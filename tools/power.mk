# POWER WORKLOAD
POPPY            ?= poppy
POWER_SEED       ?= 1
POWER_PERIOD_NS  ?= 1.2048
POWER_PLUSARGS   ?= +test=workload
# the folder that holds rtl/ and tb/
POWER_SOURCE     ?= $(PROJECT_DIR)

# $(call power_workload,NETLISTS,CELL_MODELS,FOLDER) runs the workload on
# the gate netlists and leaves FOLDER/workload.log and the whole run's
# FOLDER/workload.vcd. It fails unless the run ends in BENCH PASS.
# The netlists run in two states from a random start, because most datapath
# flops have no reset and four-state unknowns would reach the ports. Poppy
# stops on the kit's own Verilog models (unnamed primitive instances), so
# the cells come from their Liberty functions.
define power_workload
	cd $(POWER_SOURCE) && $(POPPY) sim --threads 1 --build-threads $(CHECK_THREADS) --cache $(3)/poppy-cache \
	  rtl/pws_pkg.sv $(1) $(2) -f tb/pws_engine_tb.f --top pws_engine_tb --seed $(POWER_SEED) \
	  --two-state=random:$(POWER_SEED) --two-state-module pws_engine \
	  $(POWER_PLUSARGS) +period_ns=$(POWER_PERIOD_NS) -vcd $(3)/workload.vcd > $(3)/workload.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -v -E '^- |^poppy: ' $(3)/workload.log | tail -n 1)" != "BENCH PASS" ] \
	   || grep -q "BENCH FAIL" $(3)/workload.log; then \
	  echo "the workload failed on the netlists (exit $$status)"; grep -m 10 -E "MISMATCH|BENCH FAIL|error" $(3)/workload.log; exit 1; \
	fi; \
	grep "^FIGURE" $(3)/workload.log
endef
