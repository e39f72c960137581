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
# The AXI registers come 16 to 24 ps earlier against the core registers at
# FF than at SS. Aimed 2 ps before the core registers in this stage's
# estimate, they came 28.4 ps after them in flat timing at SS and 4.7 ps
# after them at FF (engine-26): the estimate puts the core tree's long
# wires 29 ps late and the AXI tree's short ones right. Aimed 20 ps before
# (engine-29: ten buffers, 14.8 ps before in the estimate, since a faster
# buffer would have overshot), they came 6.6 ps after the core registers at
# SS and 10.9 ps before them at FF in flat timing.
export CTS_ALIGN_CLOCK        = axi_clk core_clk -20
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
# The slices' clock pins are brought to the top's registers
# (cts_repair.tcl), from figures of engine-23 and engine-24: each slice's
# registers sit 212 ps beyond the output of the buffer that drives its clock
# pin at SS (all placements within 0.7 ps, flat timing); that output comes
# 6 to 12 ps (9 on average) later against the top's registers in sign-off's
# extraction than in this stage's estimate; the slices' registers come
# 2.5 ps later against the top's at FF than at SS; and a change of
# threshold voltage on the buffer and its clock gate keeps a third of its
# SS gain at FF (20.0 and 6.6 ps, estimated one corner at a time).
export CTS_BLOCK_CLOCK        = clk core_clk 212 9 2.5 0.33

export SKIP_REPORT_METRICS    = 1

# ROUTING AND FINISH
# Global routing ends with about ten tracks of overflow at the mouths of the
# middle channels, which detailed routing clears.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/../tools/route_repair.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_timing.tcl
