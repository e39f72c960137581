# ----------------------------------------------------------------------------
# PROJECT CHECKS
CHECKS_BUILD   ?= $(PROJECT_DIR)/build/checks
CHECK_THREADS  ?= 2

# CHECK_INPUTS = final reads what the sign-off run of each level wrote.
# CHECK_INPUTS = placed reads the placed databases with estimated wires,
# and every figure from it is an estimate. SLICE_INPUTS and ENGINE_INPUTS
# choose for one level alone.
CHECK_INPUTS   ?= final
SLICE_INPUTS   ?= $(CHECK_INPUTS)
ENGINE_INPUTS  ?= $(CHECK_INPUTS)
CHECK_RUN       = $(PNR_EXE) -no_init -threads $(CHECK_THREADS) -exit

SLICE_SIGNOFF  ?= $(PROJECT_DIR)/build/signoff/pws_slice
ENGINE_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/pws_engine

include $(PROJECT_DIR)/tools/power.mk

# INPUTS
CHECK_STAGE  ?= 3_place
CHECK_PLACED  = $(CHECKS_BUILD)/placed

ifeq ($(SLICE_INPUTS),placed)
CHECK_SLICE_NETLIST = $(CHECK_PLACED)/pws_slice.v
slice_spef          = $(CHECK_PLACED)/pws_slice.spef
CHECK_SLICE_DEF     = $(SLICE_RESULTS)/$(CHECK_STAGE).def
SLICE_ORIGIN        = slice $(CHECK_STAGE) with estimated wires (estimate)
else
CHECK_SLICE_NETLIST = $(SLICE_SIGNOFF)/layout/final.v
slice_spef          = $(SLICE_SIGNOFF)/parasitics/$(1).spef
CHECK_SLICE_DEF     = $(SLICE_SIGNOFF)/layout/final.def
SLICE_ORIGIN        = slice final netlist with extracted wires
endif

# The placed top has no clock tree, so its clocks stay ideal.
ifeq ($(ENGINE_INPUTS),placed)
CHECK_ENGINE_NETLIST = $(CHECK_PLACED)/pws_engine.v
engine_spef          = $(CHECK_PLACED)/pws_engine.spef
CHECK_ENGINE_DEF     = $(ENGINE_RESULTS)/$(CHECK_STAGE).def
CHECK_CLOCKS         = ideal
ENGINE_ORIGIN        = top $(CHECK_STAGE) with estimated wires and ideal clocks (estimate)
else
CHECK_ENGINE_NETLIST = $(ENGINE_SIGNOFF)/layout/final.v
engine_spef          = $(ENGINE_SIGNOFF)/parasitics/$(1).spef
CHECK_ENGINE_DEF     = $(ENGINE_SIGNOFF)/layout/final.def
CHECK_CLOCKS         = propagated
ENGINE_ORIGIN        = top final netlist with extracted wires
endif
CHECK_ORIGIN = $(SLICE_ORIGIN), $(ENGINE_ORIGIN)

# $(call check_spef,LEVEL,CORNER)
check_spef = $(if $(filter pws_slice,$(1)),$(call slice_spef,$(2)),$(call engine_spef,$(2)))

CHECK_LIBS_SS = $(SLOW_CELL_LIBS) $(MEMORY_LIBS)
CHECK_LIBS_FF = $(FAST_CELL_LIBS) $(MEMORY_LIBS)
CHECK_LIBS_TT = $(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)

# One estimate serves every corner, because ASAP7 has one set of wire
# values.
$(CHECKS_BUILD)/placed/pws_slice.v: $(SLICE_RESULTS)/$(CHECK_STAGE).odb
	@mkdir -p $(dir $@)
	ESTIMATE_ODB=$< ESTIMATE_LIBS="$(CHECK_LIBS_SS)" PLATFORM_DIR=$(ASAP7_DIR) \
	  ESTIMATE_NETLIST=$@ ESTIMATE_SPEF=$(@:.v=.spef) \
	  $(CHECK_RUN) $(PROJECT_DIR)/scripts/placed_views.tcl > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

$(CHECKS_BUILD)/placed/pws_engine.v: $(ENGINE_RESULTS)/$(CHECK_STAGE).odb $(SLICE_SLOW_LIB)
	@mkdir -p $(dir $@)
	ESTIMATE_ODB=$< ESTIMATE_LIBS="$(SLOW_CELL_LIBS) $(SLICE_SLOW_LIB)" PLATFORM_DIR=$(ASAP7_DIR) \
	  ESTIMATE_NETLIST=$@ ESTIMATE_SPEF=$(@:.v=.spef) \
	  $(CHECK_RUN) $(PROJECT_DIR)/scripts/placed_views.tcl > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

.PHONY: check-inputs
check-inputs: $(if $(filter placed,$(SLICE_INPUTS)),$(CHECK_SLICE_NETLIST)) \
  $(if $(filter placed,$(ENGINE_INPUTS)),$(CHECK_ENGINE_NETLIST))

# ----------------------------------------------------------------------------
# FLAT TIMING
# One session for each mode and corner. A session ends with 1 on negative
# slack and with 2 on an input that is missing, unread or not linked. Every
# table is printed in both cases.
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_DIR      = $(CHECKS_BUILD)/flat
FLAT_TABLE    = $(CHECKS_BUILD)/flat_timing.txt
FLAT_LOGS     = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))

# $(call engine_inputs,CORNER): the netlists, parasitics and libraries of
# both levels for scripts/read_engine.tcl
define engine_inputs
CHECK_TOP_NETLIST=$(CHECK_ENGINE_NETLIST) CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  CHECK_TOP_SPEF=$(call check_spef,pws_engine,$(1)) CHECK_SLICE_SPEF=$(call check_spef,pws_slice,$(1)) \
  CHECK_LIBS='$(CHECK_LIBS_$(1))' CHECK_SDC=$(ENGINE_SDC) CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_ORIGIN='$(CHECK_ORIGIN)'
endef

# $(call flat_session,MODE,CORNER,NAME,OVERRIDES)
define flat_session
$(call engine_inputs,$(2)) CHECK_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_DEF=$(CHECK_ENGINE_DEF) \
  FLAT_REPORT=$(FLAT_DIR)/$(3).txt $(4) \
  $(CHECK_RUN) $(PROJECT_DIR)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(3).log 2>&1
endef

.PHONY: flat-timing flat-timing-fails
flat-timing: check-inputs
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_TABLE); worst=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),$(mode)_$(corner)); status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 1 ]; then cat $(FLAT_DIR)/$(mode)_$(corner).txt >> $(FLAT_TABLE); echo >> $(FLAT_TABLE); \
	  else grep -h "^\[ERROR" $(FLAT_DIR)/$(mode)_$(corner).log; \
	    grep -q "^FLAT ERROR" $(FLAT_DIR)/$(mode)_$(corner).log || tail -5 $(FLAT_DIR)/$(mode)_$(corner).log; status=2; fi; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi;)) \
	cat $(FLAT_TABLE) 2>/dev/null; \
	grep -h -E "^FLAT (PASS|FAIL|ERROR)" $(FLAT_LOGS) 2>/dev/null; \
	exit $$worst

# The script must fail on bad input: a missing file, a SPEF of the other
# level, a slice SPEF cut after its first net, and a slice whose netlist is
# not read. A clock arrival limit of 1 ps must fail the arrival check alone.
FLAT_BAD_CASES    = missing foreign bare unlinked
FLAT_BAD_missing  = CHECK_SLICE_SPEF=$(FLAT_DIR)/no_such.spef
FLAT_BAD_foreign  = CHECK_SLICE_SPEF=$(call check_spef,pws_engine,SS)
FLAT_BAD_bare     = CHECK_SLICE_SPEF=$(FLAT_DIR)/bare.spef
FLAT_BAD_unlinked = CHECK_SLICE_NETLIST=$(CHECK_ENGINE_NETLIST)

flat-timing-fails: check-inputs
	@mkdir -p $(FLAT_DIR); failed=0; \
	awk '/^\*D_NET/ { if (++nets > 1) exit } { print }' $(call check_spef,pws_slice,SS) > $(FLAT_DIR)/bare.spef; \
	$(foreach case,$(FLAT_BAD_CASES),\
	  $(call flat_session,func,SS,bad_$(case),$(FLAT_BAD_$(case))); status=$$?; \
	  echo "$(case): exit $$status"; grep -h -E '^\[ERROR|^FLAT ERROR' $(FLAT_DIR)/bad_$(case).log; \
	  if [ $$status -ne 2 ]; then failed=1; fi;) \
	$(call flat_session,func,SS,bad_arrival,FLAT_ARRIVAL_LIMIT=1); status=$$?; \
	echo "arrival limit of 1 ps: exit $$status"; grep -h "^FLAT FAIL" $(FLAT_DIR)/bad_arrival.txt; \
	if [ $$status -ne 1 ] || ! grep -q "^FLAT FAIL.*clock arrival" $(FLAT_DIR)/bad_arrival.txt; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "flat timing did not stop on every bad input"; exit 1; fi; \
	echo "flat timing stops on every bad input as it must"

# ----------------------------------------------------------------------------
# PORT CONTEXT
# The outside delay of every slice port in the flat engine, per placement,
# for the slice's port budgets: the latest at SS and the earliest at FF, in
# each mode. scripts/budget_table.py groups them by interface.
CONTEXT_DIR = $(CHECKS_BUILD)/context

.PHONY: port-context
port-context: check-inputs
	@mkdir -p $(CONTEXT_DIR); status=0; pids=; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call engine_inputs,$(corner)) CHECK_MODE=$(mode) CONTEXT_CORNER=$(corner) \
	  CONTEXT_REPORT=$(CONTEXT_DIR)/$(mode)_$(corner).txt \
	  $(CHECK_RUN) $(PROJECT_DIR)/scripts/port_context.tcl > $(CONTEXT_DIR)/$(mode)_$(corner).log 2>&1 & pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^CONTEXT (DONE|ERROR)" $(CONTEXT_DIR)/*.log; exit $$status

# ----------------------------------------------------------------------------
# HAND-OFF TIMING VIEWS
# Each of the top's Liberty views, as one instance in a wrapper with the
# engine's ports, is timed against the netlists of both levels with their
# extracted parasitics. Both read the hand-off SDC of func with every port
# budget taken to the clock ports, as an integrator holding only the view
# would set it. A view may read at most VIEW_OPTIMISM ps better at any port
# bit, and at most VIEW_PESSIMISM worse. Clock ports are left out, and so are
# the reset inputs, whose bound ignores clock latency while the view folds
# the latency into its arcs.
VIEW_DIR        ?= $(PROJECT_DIR)/build/handoff
VIEW_CHECK_DIR   = $(CHECKS_BUILD)/views
VIEW_OPTIMISM   ?= 5
VIEW_PESSIMISM  ?= 20
VIEW_PAIRS       = SS:slow FF:fast TT:typical
VIEW_EXCLUDE     = --exclude "clk=a clock port" --exclude "axi_aclk=a clock port" \
  --exclude "rst_n=its bound ignores clock latency, which the view folds into its arcs" \
  --exclude "axi_aresetn=its bound ignores clock latency, which the view folds into its arcs"

# $(call view_session,CORNER,VIEW_LIB,NAME)
define view_session
VIEW_SIDE=view VIEW_REPORT=$(VIEW_CHECK_DIR)/$(3).txt CHECK_LIBS='$(CHECK_LIBS_$(1))' VIEW_LIB=$(2) \
  VIEW_CONTEXT=$(VIEW_CHECK_DIR)/context.v VIEW_WRAPPER=pws_engine_context CHECK_SDC=$(VIEW_CHECK_DIR)/context_func.sdc \
  $(CHECK_RUN) $(PROJECT_DIR)/scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/$(3).log 2>&1 \
  || { grep -h "VIEW ERROR" $(VIEW_CHECK_DIR)/$(3).log || tail -5 $(VIEW_CHECK_DIR)/$(3).log; exit 2; }
endef

.PHONY: view-context view-timing view-timing-fails
view-context: check-inputs
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/view_context.py --netlist $(CHECK_ENGINE_NETLIST) \
	  --module pws_engine --wrapper pws_engine_context --output $(VIEW_CHECK_DIR)/context.v
	test -s $(VIEW_DIR)/pws_engine_func.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEW_DIR)/pws_engine_func.sdc > $(VIEW_CHECK_DIR)/context_func.sdc
	@$(foreach corner,SS FF TT,\
	  $(call engine_inputs,$(corner)) CHECK_SDC=$(VIEW_CHECK_DIR)/context_func.sdc CHECK_MODE=func \
	    VIEW_SIDE=netlist VIEW_REPORT=$(VIEW_CHECK_DIR)/netlist_$(corner).txt \
	    $(CHECK_RUN) $(PROJECT_DIR)/scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/netlist_$(corner).log 2>&1 \
	  || { grep -h "VIEW ERROR" $(VIEW_CHECK_DIR)/netlist_$(corner).log || tail -5 $(VIEW_CHECK_DIR)/netlist_$(corner).log; exit 2; };)

view-timing: view-context
	@$(foreach pair,$(VIEW_PAIRS),$(call view_session,$(word 1,$(subst :, ,$(pair))),$(VIEW_DIR)/pws_engine_$(word 2,$(subst :, ,$(pair))).lib,view_$(word 1,$(subst :, ,$(pair))));)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/view_compare.py \
	  $(foreach pair,$(VIEW_PAIRS),--pair $(word 1,$(subst :, ,$(pair))):$(VIEW_CHECK_DIR)/netlist_$(word 1,$(subst :, ,$(pair))).txt:$(VIEW_CHECK_DIR)/view_$(word 1,$(subst :, ,$(pair))).txt) \
	  $(VIEW_EXCLUDE) --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) --output $(CHECKS_BUILD)/view_timing.txt

# The fast view read at the slow corner must fail.
view-timing-fails: view-context
	@$(call view_session,SS,$(VIEW_DIR)/pws_engine_fast.lib,bad_view_SS)
	@$(PYTHON_EXE) $(PROJECT_DIR)/scripts/view_compare.py --pair SS:$(VIEW_CHECK_DIR)/netlist_SS.txt:$(VIEW_CHECK_DIR)/bad_view_SS.txt \
	  $(VIEW_EXCLUDE) --output $(VIEW_CHECK_DIR)/bad_view.txt > /dev/null; status=$$?; \
	  grep "^VIEW" $(VIEW_CHECK_DIR)/bad_view.txt | tail -1; \
	  if [ $$status -ne 1 ]; then echo "the view check did not fail on the fast view at SS"; exit 1; fi; \
	  echo "the view check fails on the fast view at SS as it must"

# ----------------------------------------------------------------------------
# IDLE POWER
# The load and idle windows are cut from the dump of one workload run and
# taken at the typical corner with parasitics. The memories are left out of
# the ratio.
POWER_DIR        = $(CHECKS_BUILD)/power
POWER_LIMIT_PCT ?= 15
POWER_SCOPE     ?= pws_engine_tb/dut

POWER_CELLS = $(POWER_DIR)/cells.v

$(POWER_CELLS): $(TYPICAL_CELL_LIBS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/cell_models.py $(TYPICAL_CELL_LIBS) -o $@

.PHONY: idle-power
idle-power: check-inputs $(POWER_CELLS)
	@mkdir -p $(POWER_DIR); rm -f $(CHECKS_BUILD)/idle_power.txt $(POWER_DIR)/*.vcd
	$(call power_workload,$(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST),$(POWER_CELLS),$(POWER_DIR))
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/vcd_window.py $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.log \
	  load:load_start_ns:load_end_ns:$(POWER_DIR)/load.vcd idle:idle_start_ns:idle_end_ns:$(POWER_DIR)/idle.vcd
	@$(call engine_inputs,TT) CHECK_MODE=func POWER_SCOPE=$(POWER_SCOPE) POWER_LOG=$(POWER_DIR)/workload.log \
	  POWER_LOAD_VCD=$(POWER_DIR)/load.vcd POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd \
	  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_REPORT=$(CHECKS_BUILD)/idle_power.txt \
	  $(CHECK_RUN) $(PROJECT_DIR)/scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  if [ $$status -le 1 ]; then cat $(CHECKS_BUILD)/idle_power.txt; \
	  else grep -h "POWER ERROR" $(POWER_DIR)/power.log || tail -5 $(POWER_DIR)/power.log; fi; \
	  exit $$status

# ----------------------------------------------------------------------------
# FIGURES
.PHONY: figures
figures:
	@$(PYTHON_EXE) $(PROJECT_DIR)/scripts/figures.py \
	  --slice-def $(CHECK_SLICE_DEF) --engine-def $(CHECK_ENGINE_DEF) \
	  --slice-lefs $(CELL_LEFS) $(MEMORY_LEFS) --engine-lefs $(CELL_LEFS) $(SLICE_LEF) \
	  --slice-report $(SLICE_SIGNOFF)/report.json --engine-report $(ENGINE_SIGNOFF)/report.json \
	  --power-report $(CHECKS_BUILD)/idle_power.txt --origin '$(CHECK_ORIGIN)' --output $(CHECKS_BUILD)/figures.txt

.PHONY: checks
checks:
	@status=0; \
	for target in flat-timing flat-timing-fails idle-power figures; do \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# POWER BREAKDOWN
# The idle check's two windows split by group of cells, for the top's own
# cells, the eight slices and the whole engine. The script stops when its
# standard-cell sum strays more than POWER_MATCH_PCT from the check's.
POWER_MATCH_PCT ?= 0.5
POWER_WINDOWS    = $(POWER_DIR)/load.vcd $(POWER_DIR)/idle.vcd

# An idle ratio over its limit fails idle-power but still leaves both
# windows, and the breakdown is wanted most then.
$(POWER_WINDOWS) &:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) idle-power || test -s $(POWER_DIR)/idle.vcd

.PHONY: power-breakdown
power-breakdown: check-inputs $(POWER_WINDOWS)
	@rm -f $(CHECKS_BUILD)/power_breakdown.txt
	@$(call engine_inputs,TT) CHECK_MODE=func POWER_SCOPE=$(POWER_SCOPE) POWER_LOG=$(POWER_DIR)/workload.log \
	  POWER_LOAD_VCD=$(POWER_DIR)/load.vcd POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd \
	  POWER_MATCH_PCT=$(POWER_MATCH_PCT) POWER_REPORT=$(CHECKS_BUILD)/power_breakdown.txt \
	  $(CHECK_RUN) $(PROJECT_DIR)/scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1; status=$$?; \
	  if [ -s $(CHECKS_BUILD)/power_breakdown.txt ]; then cat $(CHECKS_BUILD)/power_breakdown.txt; \
	  else grep -h -E "^\[ERROR|POWER ERROR" $(POWER_DIR)/breakdown.log || tail -5 $(POWER_DIR)/breakdown.log; fi; \
	  exit $$status
