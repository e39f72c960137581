export DESIGN_NAME     = pws_engine
export DESIGN_NICKNAME = pws_engine
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SYNTHESIS
export VERILOG_FILES  = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE       = $(PWS_SDC_FILE)
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =

# CORNERS AND SLICE VIEWS
# The slice comes in as its LEF and one Liberty view a corner.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# FLOORPLAN
# A 2:1 outline of 1322 rows; the die is derived in the floorplan document.
export DIE_AREA  = 0 0 713.88 356.94
export CORE_AREA = 1.08 1.08 712.8 355.86
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/engine_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/engine_macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/engine_pdn.tcl

# ROUTING LAYERS
# Signals up to M7, which alone crosses the slices; M8 and M9 carry power.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY          = 0.65
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_report.tcl
export FLOW_SCRIPTS_DIR       = $(FLOW_DIR)/scripts
export SCAN_CHAINS            = 9
# Eight chains on the core tree and one on the AXI tree.
export SCAN_CLOCK_CHAINS      = clk 8 axi_aclk 1

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10

export SKIP_REPORT_METRICS    = 1
