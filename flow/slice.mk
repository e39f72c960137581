# ----------------------------------------------------------------------------
# SLICE
SLICE_BUILD   ?= $(PROJECT_DIR)/build/pws_slice
RTL_DIR       := $(PROJECT_DIR)/rtl
SLICE_RTL     ?= $(RTL_DIR)/pws_pkg.sv \
  $(sort $(filter-out $(RTL_DIR)/pws_pkg.sv $(RTL_DIR)/pws_engine.sv $(RTL_DIR)/eng_%.sv,$(wildcard $(RTL_DIR)/*.sv)))
SLICE_SDC     := $(PROJECT_DIR)/constraints/pws_slice.sdc
SLICE_RESULTS  = $(SLICE_BUILD)/results/asap7/pws_slice/base
SLICE_REPORTS  = $(SLICE_BUILD)/reports/asap7/pws_slice/base
SLICE_NETLIST  = $(SLICE_RESULTS)/1_2_yosys.v

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pws_slice/config.mk WORK_HOME=$(SLICE_BUILD) \
  NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)' \
  PWS_SDC_FILE=$(SLICE_SDC) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# Synthesis reads a copy of the RTL, which the equivalence check proves
# against later, so that an edit in between can't part the two.
SLICE_SOURCES = $(addprefix $(SLICE_RESULTS)/1_2_rtl/,$(notdir $(SLICE_RTL)))

$(SLICE_BUILD)/synth.inputs: FORCE
	$(call content_stamp,$@,$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk,$(SYNTH_CLOCK_GATE) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth.inputs
	rm -rf $(SLICE_RESULTS)/1_2_rtl && mkdir -p $(SLICE_RESULTS)/1_2_rtl && cp $(SLICE_RTL) $(SLICE_RESULTS)/1_2_rtl/
	$(call synthesize,pws_slice,$@,$(SLICE_REPORTS)/synth,$(SLICE_RESULTS)/1_2_stages)
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final
slice-synth: export SYNTH_FILES = $(SLICE_SOURCES)
slice-synth: export SYNTH_SDC = $(SLICE_SDC)
slice-synth: export SYNTH_PARAMETERS = $(SLICE_PARAMETERS)
# Registers that share an enable are clock-gated in synthesis: at full load
# most slice registers hold, and the gates take the place of their
# multiplexers.
slice-synth: export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R
slice-synth: export SYNTH_DONT_USE = $(filter-out ICG*,$(DONT_USE))
slice-synth: $(SLICE_NETLIST)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/vt_share.py $(SLICE_NETLIST)

slice-floorplan: slice-synth
	$(call refresh,$(SLICE_RESULTS),1_synth,$(SLICE_NETLIST))
	$(call refresh,$(SLICE_RESULTS),2_1_floorplan,$(PROJECT_DIR)/flow/pws_slice/config.mk $(SLICE_SDC) \
	  $(FLOW_SCRIPTS)/slice_pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl)
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(call refresh,$(SLICE_RESULTS),3_3_place_gp,$(FLOW_SCRIPTS)/scan_stitch.tcl)
	$(call refresh,$(SLICE_RESULTS),3_4_place_resized,$(FLOW_SCRIPTS)/place_repair.tcl)
	$(SLICE_FLOW) place
	$(MAKE) -f $(FLOW_MAKEFILE) $(SLICE_RESULTS)/3_place.def

slice-cts: slice-place
	$(call refresh,$(SLICE_RESULTS),4_1_cts,$(FLOW_SCRIPTS)/cts_prepare.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(SLICE_SDC) \
	  $(FLOW_SCRIPTS)/clock_align.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl)
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(call refresh,$(SLICE_RESULTS),5_2_route,$(TOOLS_DIR)route_repair.tcl $(FLOW_SCRIPTS)/clock_align.tcl \
	  $(FLOW_SCRIPTS)/routed_timing.tcl)
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# Views for the top: LEF and one Liberty view a corner, each corner in a
# run of its own. SLICE_VIEW_STAGE picks the database; an early one
# gives estimates only.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEWS = $(SLICE_BUILD)/views
# A folder of sign-off's SPEF files (SS, FF, TT) to write the views from, in
# place of the flow's own extraction.
SLICE_VIEW_EXTRACTION ?=
# The top's synthesis asks for the views; they come from the stage named.
$(SLICE_VIEWS)/pws_slice_slow.lib:
	$(MAKE) -f $(FLOW_MAKEFILE) $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),slice-place,$(if $(filter 4_cts,$(SLICE_VIEW_STAGE)),slice-cts,slice-final))
	$(MAKE) -f $(FLOW_MAKEFILE) slice-abstract SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE)

.PHONY: slice-abstract
slice-abstract:
	mkdir -p $(SLICE_VIEWS)
	for pair in slow:SS fast:FF typical:TT; do \
	  corner=$${pair%:*}; spef=$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_RESULTS)/6_final.spef); \
	  if [ -n "$(SLICE_VIEW_EXTRACTION)" ]; then spef=$(SLICE_VIEW_EXTRACTION)/$${pair#*:}.spef; fi; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb VIEW_INSERTION=1 \
	  VIEW_PARASITICS=$$spef VIEW_TARGET=$(SLICE_VIEWS)/pws_slice \
	  SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" FAST_LIB_FILES="$(FAST_CELL_LIBS) $(MEMORY_LIBS)" \
	  TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(MEMORY_LIBS)" \
	  PLATFORM_DIR=$(ASAP7_DIR) PWS_SDC_FILE=$(SLICE_SDC) \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/slice_views.tcl > $(SLICE_VIEWS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(SLICE_VIEWS)

.PHONY: slice-image
slice-image:
	$(call layout_image,$(SLICE_RESULTS)/6_final.def,$(CELL_LEFS) $(MEMORY_LEFS),0.4,$(SLICE_REPORTS)/pws_slice.png)

# ----------------------------------------------------------------------------
# CHECKS
SLICE_TARGETS ?= $(PROJECT_DIR)/flow/pws_slice/floorplan_targets.tcl

.PHONY: slice-check
slice-check: slice-place
	$(call check_floorplan,$(SLICE_RESULTS)/3_place.def,$(SLICE_TARGETS),$(PROJECT_DIR)/flow/pws_slice/config.mk)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/vt_share.py $(SLICE_RESULTS)/3_place.def

# The floorplan check must fail on a layout that breaks its targets.
FLOORPLAN_BAD := $(PROJECT_DIR)/tests/cases/floorplan_bad
.PHONY: check-floorplan-fails
check-floorplan-fails:
	$(call check_floorplan,$(FLOORPLAN_BAD)/placed.def,$(SLICE_TARGETS),$(FLOORPLAN_BAD)/config.mk) \
	  > $(SLICE_BUILD)/floorplan_bad.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|CHECK)" $(SLICE_BUILD)/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "expected the floorplan check to fail with 1, got $$status"; exit 1; fi; \
	for item in routing_layers start_utilization pin_edges macro_orientation macro_outline keep_outs scan_swap scan_chains; do \
	  grep -q "^FAIL $$item:" $(SLICE_BUILD)/floorplan_bad.log || { echo "no failure on $$item"; exit 1; }; \
	done; \
	echo "floorplan check fails on the bad case as it must"

# ----------------------------------------------------------------------------
# EQUIVALENCE
# The RTL against the synthesized netlist, then that netlist against the
# placed one, both without the scan outputs.
SLICE_EQUIV = $(SLICE_BUILD)/equivalence

.PHONY: slice-equivalence
slice-equivalence: slice-place
	$(MAKE) -f $(FLOW_MAKEFILE) $(SLICE_RESULTS)/1_synth.eq.v $(SLICE_RESULTS)/3_place.eq.v
	$(call prove_rtl,pws_slice,$(SLICE_EQUIV)/rtl,$(SLICE_NETLIST),$(SLICE_RESULTS)/1_2_stages,$(SLICE_SOURCES),\
	  $(SLOW_CELL_LIBS) $(MEMORY_LIBS),clk)
	$(call prove_layout,pws_slice,$(SLICE_EQUIV)/layout,$(SLICE_RESULTS)/1_synth.eq.v,$(SLICE_RESULTS)/3_place.eq.v,\
	  $(SLOW_CELL_LIBS) $(MEMORY_LIBS),clk)

# ----------------------------------------------------------------------------
# CONTINUOUS INTEGRATION
# The slice runs through placement, and the placed database is held to its
# constraints, memories and supplies. slice-ci adds the floorplan targets,
# the check's own failing case and the equivalence proofs.
.PHONY: slice-ci-place slice-ci
slice-ci-place: slice-place
	$(MAKE) -f $(FLOW_MAKEFILE) $(SLICE_RESULTS)/3_3_place_gp.def
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_LIBS="$(SLOW_CELL_LIBS) $(MEMORY_LIBS)" CHECK_SDC=$(SLICE_SDC) \
	  $(PNR_RUN) $(PROJECT_DIR)/scripts/check_ci.tcl > $(SLICE_REPORTS)/ci_check.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|CI CHECK|CHECK ERROR)" $(SLICE_REPORTS)/ci_check.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(SLICE_REPORTS)/ci_check.log; exit 1; fi

slice-ci: slice-ci-place
	$(MAKE) -f $(FLOW_MAKEFILE) slice-check check-floorplan-fails slice-equivalence
