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
export ADDITIONAL_GDS  = $(SLICE_GDS)

# FLOORPLAN
# A 2:1 outline about a 50 um spine (floorplan in the plan).
export DIE_AREA  = 0 0 713.88 356.94
export CORE_AREA = 1.08 1.08 712.8 355.86
export ENGINE_SPINE = 50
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
# The top's own cells take a small part of the room beside the slices. Each
# module's cells are held in their part of the spine during global placement
# (engine_regions.tcl).
export PLACE_DENSITY          = 0.25
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/engine_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/scripts/place_repair.tcl
# Nets that span more than 80 um after global placement, the spine buses
# among them, are routed on M4 to M7 and buffered for those layers.
export LONG_NET_TCL           = $(FLOW_DIR)/../tools/net_layers.tcl
export LONG_NET_LENGTH        = 80
export LONG_NET_LAYERS        = M4-M7
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_report.tcl
export FLOW_SCRIPTS_DIR       = $(FLOW_DIR)/scripts
export SCAN_CHAINS            = 9
# Eight chains on the core tree and one on the AXI tree. Core chain n runs
# on through the four chains of u_slice_n.
export SCAN_CLOCK_CHAINS      = clk 8 axi_aclk 1
export SCAN_PARTITIONS        = pws_slice 4

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
# The AXI registers and each slice's registers are aligned with the top's
# core registers at both corners, on the tree stage's estimate and again on
# the routed extraction (clock_align.tcl). A slice's registers sit the
# insertion of its views beyond its clock pin.
export CTS_ALIGN_CLOCK        = axi_clk core_clk
# The AXI clock enters the spine through a buffer below its pin, at this
# height in um (cts_prepare.tcl).
export CTS_SPINE_ENTRY        = axi_aclk 200.0
export CTS_BLOCK_CLOCK        = clk core_clk
export CTS_BLOCK_INSERTION    = slow $(SLICE_SLOW_INSERTION) fast $(SLICE_FAST_INSERTION)
export HOLD_SLACK_MARGIN      = 10

# REPAIR AFTER GLOBAL ROUTING
# The flow's repair on global-route estimates put in 6,638 slew and load
# buffers on nets over the slices and about 3,200 hold buffers, a third of
# the top's repair buffers, most of which the routed repair, on extracted
# wires, does not need (runs/engine-22-repair-buffers.rst, engine-24b). It
# is left out; the routed repair aims setup 15 ps above zero instead,
# since sign-off's extraction reads the top's worst paths up to 14 ps worse
# than the flow's.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTED_SETUP_MARGIN     = 15
export SKIP_REPORT_METRICS    = 1

# ROUTING AND FINISH
# Global routing ends with about ten tracks of overflow at the mouths of the
# middle channels, which detailed routing clears.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/../tools/route_repair.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_timing.tcl
