# SIMULATION
# Verilator builds and runs the top-level testbench as sign-off does. Poppy
# runs the same testbench from a random two-state start and in four states,
# and runs the four-state reset check.

VERILATOR ?= verilator
POPPY     ?= poppy

SIM_DIR       ?= build/tb
SIM_THREADS   ?= 2
SIM_PERIOD_NS ?= 1.2048
SIM_SEED      ?= 1
SIM_CELLS     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL       := rtl/pws_pkg.sv $(filter-out rtl/pws_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH     := $(shell cat tb/pws_engine_tb.f)
SIM_MODELS    := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# One entry a run; a comma stands for a space between plusargs.
SIM_RUNS ?= test=workload test=order test=allocate test=snoop test=gating test=reset test=axi \
            test=random,seed=1 test=random,seed=2

# $(call sim_runs,COMMAND,LOGDIR) runs COMMAND +plusargs for each run, keeps
# its log, and fails unless every log ends in BENCH PASS. The simulators' own
# closing lines are skipped.
define sim_runs
	@mkdir -p $(2); failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  log=$(2)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
	  if [ "$$(grep -v -E '^- |^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run $${seconds} s"; \
	  else \
	    echo "FAIL $$run $${seconds} s"; grep -m 3 -E "MISMATCH|BENCH FAIL|Error|error" $$log; failed=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-build bench-poppy bench-poppy4 xcheck

# VERILATOR, AS SIGN-OFF RUNS THE BENCH
$(SIM_DIR)/verilator/Vpws_engine_tb: $(SIM_RTL) $(SIM_BENCH) tb/pws_engine_tb.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pws_engine_tb -Mdir $(SIM_DIR)/verilator \
	  $(SIM_RTL) $(SIM_CELLS) -f tb/pws_engine_tb.f > $(SIM_DIR)/verilator.log 2>&1 \
	  || (grep -E "%Error|error:" $(SIM_DIR)/verilator.log | head -20; exit 1)

bench-build: $(SIM_DIR)/verilator/Vpws_engine_tb

bench: bench-build
	$(call sim_runs,$(SIM_DIR)/verilator/Vpws_engine_tb,$(SIM_DIR)/verilator/runs)

# POPPY, FROM A RANDOM TWO-STATE START AND IN FOUR STATES
POPPY_BENCH = $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache \
              $(SIM_RTL) $(SIM_CELLS) -f tb/pws_engine_tb.f --top pws_engine_tb --seed $(SIM_SEED)

bench-poppy:
	$(call sim_runs,$(POPPY_BENCH) --two-state=random:$(SIM_SEED) --two-state-module pws_engine,$(SIM_DIR)/poppy/runs)

# The refill generation has no reset by design, so it alone starts from a
# random two-state value; everything else runs in four states.
POPPY_GENERATION = --two-state=random:$(SIM_SEED) --two-state-module eng_generation

bench-poppy4:
	$(call sim_runs,$(POPPY_BENCH) $(POPPY_GENERATION),$(SIM_DIR)/poppy4/runs)

# No control output may be unknown after reset.
xcheck:
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache \
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_MODELS) tb/pws_engine_xcheck_tb.sv \
	  --top pws_engine_xcheck_tb --seed $(SIM_SEED) $(POPPY_GENERATION) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || (grep -m 10 -E "MISMATCH|BENCH FAIL|error" $(SIM_DIR)/xcheck.log; exit 1)
	@tail -n 1 $(SIM_DIR)/xcheck.log
