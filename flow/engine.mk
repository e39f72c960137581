# ----------------------------------------------------------------------------
# ENGINE
# The top sees the slice through its views, from SLICE_VIEWS.
ENGINE_BUILD   ?= $(PROJECT_DIR)/build/pws_engine
ENGINE_RTL     ?= $(RTL_DIR)/pws_pkg.sv $(sort $(filter-out $(RTL_DIR)/pws_pkg.sv $(RTL_DIR)/pws_slice.sv \
  $(RTL_DIR)/slice_%.sv $(RTL_DIR)/tag_ram.sv $(RTL_DIR)/data_ram.sv,$(wildcard $(RTL_DIR)/*.sv)))
ENGINE_SDC     := $(PROJECT_DIR)/constraints/pws_engine.sdc
ENGINE_RESULTS  = $(ENGINE_BUILD)/results/asap7/pws_engine/base
ENGINE_REPORTS  = $(ENGINE_BUILD)/reports/asap7/pws_engine/base
ENGINE_NETLIST  = $(ENGINE_RESULTS)/1_2_yosys.v
SLICE_LEF       = $(SLICE_VIEWS)/pws_slice.lef
SLICE_SLOW_LIB  = $(SLICE_VIEWS)/pws_slice_slow.lib
SLICE_FAST_LIB  = $(SLICE_VIEWS)/pws_slice_fast.lib
SLICE_SLOW_INSERTION = $(SLICE_VIEWS)/pws_slice_slow.insertion
SLICE_FAST_INSERTION = $(SLICE_VIEWS)/pws_slice_fast.insertion
SLICE_GDS       = $(SLICE_RESULTS)/6_final.gds

ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pws_engine/config.mk WORK_HOME=$(ENGINE_BUILD) \
  NUM_CORES=$(FLOW_THREADS) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)' \
  PWS_SDC_FILE=$(ENGINE_SDC) SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
  SLICE_GDS=$(SLICE_GDS) SLICE_SLOW_INSERTION=$(SLICE_SLOW_INSERTION) SLICE_FAST_INSERTION=$(SLICE_FAST_INSERTION) \
  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

$(ENGINE_BUILD)/synth.inputs: FORCE | $(SLICE_SLOW_LIB)
	$(call content_stamp,$@,$(ENGINE_RTL) $(ENGINE_SDC) $(TOOLS_DIR)synth.tcl $(TOOLS_DIR)tools.mk $(SLICE_SLOW_LIB),\
	  $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_EXCEPT) $(SYNTH_DONT_USE))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth.inputs
	$(call synthesize,pws_engine,$@,$(ENGINE_REPORTS)/synth,$(ENGINE_RESULTS)/1_2_stages)
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-final
engine-synth: export SYNTH_FILES = $(ENGINE_RTL)
engine-synth: export SYNTH_SDC = $(ENGINE_SDC)
engine-synth: export SYNTH_LIBS = $(SLOW_CELL_LIBS) $(SLICE_SLOW_LIB)
engine-synth: export SYNTH_LEFS = $(CELL_LEFS) $(SLICE_LEF)
# The top's registers are clock-gated in synthesis too: at idle its own
# ungated registers and their tree drew nearly all of the engine's power.
# The port modules' registers stay on the ungated tree. Behind gates they
# came about 80 ps after the mean arrival at FF, from which the ports' 0 ps
# least input delay counts, and took 3,114 hold buffers (engine-36).
engine-synth: export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R
engine-synth: export SYNTH_CLOCK_GATE_EXCEPT = u_update_dist u_host_if u_axi
engine-synth: export SYNTH_DONT_USE = $(filter-out ICG*,$(DONT_USE))
engine-synth: $(ENGINE_NETLIST)
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/vt_share.py $(ENGINE_NETLIST)

engine-floorplan: engine-synth
	$(call refresh,$(ENGINE_RESULTS),1_synth,$(ENGINE_NETLIST))
	$(call refresh,$(ENGINE_RESULTS),2_1_floorplan,$(PROJECT_DIR)/flow/pws_engine/config.mk $(ENGINE_SDC) \
	  $(FLOW_SCRIPTS)/engine_pins.tcl $(FLOW_SCRIPTS)/engine_macros.tcl $(FLOW_SCRIPTS)/engine_regions.tcl $(FLOW_SCRIPTS)/engine_pdn.tcl \
	  $(FLOW_SCRIPTS)/scan_swap.tcl)
	$(ENGINE_FLOW) floorplan

engine-place: engine-floorplan
	$(call refresh,$(ENGINE_RESULTS),3_3_place_gp,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/engine_global_place.tcl \
	  $(FLOW_SCRIPTS)/long_nets.tcl $(TOOLS_DIR)net_layers.tcl)
	$(call refresh,$(ENGINE_RESULTS),3_4_place_resized,$(FLOW_SCRIPTS)/place_repair.tcl)
	$(ENGINE_FLOW) place
	$(MAKE) -f $(FLOW_MAKEFILE) $(ENGINE_RESULTS)/3_place.def

engine-cts: engine-place
	$(call refresh,$(ENGINE_RESULTS),4_1_cts,$(FLOW_SCRIPTS)/cts_prepare.tcl $(FLOW_SCRIPTS)/cts_repair.tcl $(ENGINE_SDC) \
	  $(FLOW_SCRIPTS)/clock_align.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(SLICE_SLOW_INSERTION) $(SLICE_FAST_INSERTION))
	$(ENGINE_FLOW) cts

engine-route: engine-cts
	$(call refresh,$(ENGINE_RESULTS),5_2_route,$(TOOLS_DIR)route_repair.tcl $(FLOW_SCRIPTS)/clock_align.tcl \
	  $(FLOW_SCRIPTS)/routed_timing.tcl)
	$(ENGINE_FLOW) route

engine-final: engine-route
	$(ENGINE_FLOW) finish

.PHONY: engine-image
ENGINE_IMAGE_DEF ?= $(ENGINE_RESULTS)/6_final.def
engine-image:
	$(call layout_image,$(ENGINE_IMAGE_DEF),$(CELL_LEFS) $(SLICE_LEF),0.8,$(ENGINE_REPORTS)/pws_engine.png)

ENGINE_TARGETS ?= $(PROJECT_DIR)/flow/pws_engine/floorplan_targets.tcl
.PHONY: engine-check
engine-check:
	CHECK_DEF=$(ENGINE_RESULTS)/3_place.def CHECK_LEFS="$(CELL_LEFS) $(SLICE_LEF)" CHECK_TARGETS=$(ENGINE_TARGETS) \
	  CHECK_CONFIG=$(PROJECT_DIR)/flow/pws_engine/config.mk $(PNR_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/vt_share.py $(ENGINE_RESULTS)/3_place.def

ENGINE_ENDS ?= u_update_dist.ready0$$_SDFF_PP0_/D u_slice_6/ntf_ready
.PHONY: engine-paths
engine-paths:
	$(call report_paths,$(ENGINE_RESULTS)/3_place.odb,$(ENGINE_RESULTS)/3_place.sdc,$(SLOW_CELL_LIBS) $(SLICE_SLOW_LIB),$(ENGINE_ENDS))

# Hand-off views of the top, written as the slice's are, one corner a run.
# The flow's own extraction gives the top's tree 10 to 20 ps less insertion
# than sign-off's, which makes the views' hold at the ports optimistic by as
# much. ENGINE_VIEW_EXTRACTION names a folder of sign-off's SPEF files
# (SS, FF, TT) to write the views from instead.
ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
ENGINE_VIEW_EXTRACTION ?=
.PHONY: engine-abstract
engine-abstract:
	mkdir -p $(ENGINE_VIEWS)
	for pair in slow:SS fast:FF typical:TT; do \
	  corner=$${pair%:*}; spef=$(ENGINE_RESULTS)/6_final.spef; \
	  if [ -n "$(ENGINE_VIEW_EXTRACTION)" ]; then spef=$(ENGINE_VIEW_EXTRACTION)/$${pair#*:}.spef; fi; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(ENGINE_RESULTS)/6_final.odb \
	  VIEW_PARASITICS=$$spef VIEW_TARGET=$(ENGINE_VIEWS)/pws_engine \
	  SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(SLICE_VIEWS)/pws_slice_slow.lib" \
	  FAST_LIB_FILES="$(FAST_CELL_LIBS) $(SLICE_VIEWS)/pws_slice_fast.lib" \
	  TYPICAL_LIB_FILES="$(TYPICAL_CELL_LIBS) $(SLICE_VIEWS)/pws_slice_typical.lib" \
	  PLATFORM_DIR=$(ASAP7_DIR) PWS_SDC_FILE=$(ENGINE_SDC) \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/slice_views.tcl > $(ENGINE_VIEWS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(ENGINE_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# Constraints for the integrator, resolved from the final layout, one file
# a mode.
.PHONY: engine-handoff-sdc
engine-handoff-sdc:
	mkdir -p $(ENGINE_VIEWS)
	for mode in func shift; do \
	  SDC_MODE=$$mode SDC_SOURCE=$(ENGINE_RESULTS)/6_final.odb SDC_PARASITICS=$(ENGINE_RESULTS)/6_final.spef \
	  SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(SLICE_VIEWS)/pws_slice_slow.lib" \
	  PWS_SDC_FILE=$(ENGINE_SDC) SDC_TARGET=$(ENGINE_VIEWS)/pws_engine_$$mode.sdc \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/handoff_sdc.tcl > $(ENGINE_VIEWS)/sdc_$$mode.log 2>&1 \
	  || { tail -20 $(ENGINE_VIEWS)/sdc_$$mode.log; exit 1; }; \
	done

# Supply bump points for the sign-off drop analysis, from the top's straps
.PHONY: bumps
bumps:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/bump_sources.py $(ENGINE_RESULTS)/6_final.def -o $(PROJECT_DIR)/signoff/pws_engine.bumps.toml
