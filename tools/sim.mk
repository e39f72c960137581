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
# SIM_SOURCE holds rtl/ and tb/.
SIM_SOURCE    ?= .
SIM_RTL       := $(SIM_SOURCE)/rtl/pws_pkg.sv $(filter-out $(SIM_SOURCE)/rtl/pws_pkg.sv,$(sort $(wildcard $(SIM_SOURCE)/rtl/*.sv)))
SIM_BENCH     := $(shell cat tb/pws_engine_tb.f)
SIM_MODELS    := $(SIM_SOURCE)/tb/models/fakeram_256x64.sv $(SIM_SOURCE)/tb/models/fakeram_256x128.sv

# One entry a run; a comma stands for a space between plusargs.
SIM_RUNS ?= test=workload test=order test=allocate test=snoop test=gating test=reset test=axi \
            test=masked test=counters test=random,seed=1 test=random,seed=2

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
	mkdir -p $(SIM_DIR)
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
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_MODELS) $(SIM_SOURCE)/tb/pws_engine_xcheck_tb.sv \
	  --top pws_engine_xcheck_tb --seed $(SIM_SEED) $(POPPY_GENERATION) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || (grep -m 10 -E "MISMATCH|BENCH FAIL|error" $(SIM_DIR)/xcheck.log; exit 1)
	@tail -n 1 $(SIM_DIR)/xcheck.log

# SCAN SHIFT
# The placed DEF of each level is written out as a netlist with its scan
# ports, and Poppy shifts a pattern through every chain in four states with
# scan_en held high. The check must also fail on a copy of the netlist with
# one chain link cut.
SCAN_DIR          ?= build/verif/scan
SCAN_KIT          := $(FLOW_HOME)/platforms/asap7
SCAN_STAGE        ?= 3_place
SCAN_SLICE_BASE   ?= build/pws_slice/results/asap7/pws_slice/base
SCAN_ENGINE_BASE  ?= build/pws_engine/results/asap7/pws_engine/base
SCAN_SLICE_LEF    ?= build/pws_slice/views/pws_slice.lef
SCAN_SLICE_CHAINS  ?= $(SCAN_SLICE_BASE)/scan_chains.txt
SCAN_ENGINE_CHAINS ?= $(SCAN_ENGINE_BASE)/scan_chains.txt
SCAN_LEFS         := $(SCAN_KIT)/lef/asap7_tech_1x_201209.lef \
                     $(foreach flavour,L R SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     $(SCAN_KIT)/lef/fakeram_256x64.lef $(SCAN_KIT)/lef/fakeram_256x128.lef
SCAN_HOLD         := --hold scan_en=1 --hold test_mode=0 --hold rst_n=1
SCAN_BENCH        := $(PYTHON_EXE) scripts/scan_shift_bench.py

# $(call scan_netlist,DEF,NETLIST,LEFS)
define scan_netlist
	@test -f $(1) || { echo "no placed layout $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	SCAN_LEFS="$(3)" SCAN_DEF=$(1) SCAN_NETLIST=$(2) \
	  $(PNR_EXE) -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# $(call scan_shift,FOLDER,NETLISTS,LOG): passes only on SCAN SHIFT PASS
define scan_shift
	$(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --cache $(1)/cache -nospecify \
	  $(SCAN_DIR)/cells.v $(SIM_MODELS) $(2) $(1)/scan_shift_tb.sv --top scan_shift_tb > $(3) 2>&1 \
	  && grep -q "^SCAN SHIFT PASS" $(3)
endef

# $(call scan_shift_fails,FOLDER,NETLISTS)
define scan_shift_fails
	@if $(call scan_shift,$(1),$(2),$(1)/cut.log); then \
	  echo "the scan shift passed with a chain link cut"; exit 1; \
	fi; \
	grep -q "SCAN SHIFT FAIL" $(1)/cut.log || { tail -5 $(1)/cut.log; exit 1; }; \
	grep -E "^chain" $(1)/cut.log; \
	echo "the scan shift fails with a chain link cut, as it must"
endef

.PHONY: scan-shift-slice scan-shift-engine

$(SCAN_DIR)/cells.v: scripts/scan_shift_bench.py
	@mkdir -p $(SCAN_DIR)
	$(SCAN_BENCH) models $(SCAN_KIT)/verilog/stdcell $@

scan-shift-slice: $(SCAN_DIR)/cells.v
	$(call scan_netlist,$(SCAN_SLICE_BASE)/$(SCAN_STAGE).def,$(SCAN_DIR)/slice/netlist.v,$(SCAN_LEFS))
	$(SCAN_BENCH) bench --netlist $(SCAN_DIR)/slice/netlist.v --top pws_slice \
	  --report $(SCAN_SLICE_CHAINS) --clock clk $(SCAN_HOLD) --output $(SCAN_DIR)/slice/scan_shift_tb.sv
	@$(call scan_shift,$(SCAN_DIR)/slice,$(SCAN_DIR)/slice/netlist.v,$(SCAN_DIR)/slice/shift.log) \
	  || { grep -v warning $(SCAN_DIR)/slice/shift.log | tail -15; exit 1; }
	@grep -E "^chain|^SCAN" $(SCAN_DIR)/slice/shift.log
	$(SCAN_BENCH) cut --netlist $(SCAN_DIR)/slice/netlist.v --report $(SCAN_SLICE_CHAINS) \
	  --chain 1 --output $(SCAN_DIR)/slice/netlist_cut.v
	$(call scan_shift_fails,$(SCAN_DIR)/slice,$(SCAN_DIR)/slice/netlist_cut.v)

# Chains 0 to 7 run through a top segment, a lockup latch and the four
# chains of one slice; chain 8 is on axi_clk. Both clocks get the shift
# clock.
scan-shift-engine: scan-shift-slice
	$(call scan_netlist,$(SCAN_ENGINE_BASE)/$(SCAN_STAGE).def,$(SCAN_DIR)/engine/netlist.v,$(SCAN_LEFS) $(SCAN_SLICE_LEF))
	$(SCAN_BENCH) bench --netlist $(SCAN_DIR)/engine/netlist.v --top pws_engine \
	  --report $(SCAN_ENGINE_CHAINS) --through-report $(SCAN_SLICE_CHAINS) \
	  --through-chains 8 --clock clk --clock axi_aclk $(SCAN_HOLD) --hold axi_aresetn=1 \
	  --output $(SCAN_DIR)/engine/scan_shift_tb.sv
	@$(call scan_shift,$(SCAN_DIR)/engine,$(SCAN_DIR)/slice/netlist.v $(SCAN_DIR)/engine/netlist.v,$(SCAN_DIR)/engine/shift.log) \
	  || { grep -v warning $(SCAN_DIR)/engine/shift.log | tail -15; exit 1; }
	@grep -E "^chain|^SCAN" $(SCAN_DIR)/engine/shift.log
	$(SCAN_BENCH) cut --netlist $(SCAN_DIR)/engine/netlist.v --report $(SCAN_ENGINE_CHAINS) \
	  --chain 3 --output $(SCAN_DIR)/engine/netlist_cut.v
	$(call scan_shift_fails,$(SCAN_DIR)/engine,$(SCAN_DIR)/slice/netlist.v $(SCAN_DIR)/engine/netlist_cut.v)
