export DESIGN_NAME     = pws_slice
export DESIGN_NICKNAME = pws_slice
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SYNTHESIS
# The netlist comes from the project's own synthesis step; the stock flow
# starts from it.
export VERILOG_FILES  = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE       = $(PWS_SDC_FILE)
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =

# CORNERS
# Setup at SS and hold at SS and FF; the memories have a typical view only,
# which serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# 546 rows of 0.27 um square, with a margin of two rows to the die edge.
export DIE_AREA  = 0 0 148.5 148.5
export CORE_AREA = 0.54 0.54 147.96 147.96
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/slice_pdn.tcl

# ROUTING LAYERS
# No signal above M6, so that the top's M7 can cross every slice.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
# Cells take about a third of the core beside the memories. At a density of
# 0.62 they packed into the centre and global routing overflowed there.
export PLACE_DENSITY          = 0.45
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/scripts/place_repair.tcl
export SCAN_CHAINS            = 4

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

export SKIP_REPORT_METRICS    = 1

# ROUTING AND FINISH
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/../tools/route_repair.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_timing.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_report.tcl
export FLOW_SCRIPTS_DIR       = $(FLOW_DIR)/scripts
