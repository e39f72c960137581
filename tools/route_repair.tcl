# ROUTED REPAIR
# Slew, capacitance, setup and hold are repaired on extracted parasitics of
# the routed design, and the changed nets are routed again. The first
# extraction after detailed routing showed slews to 690 ps at the slow
# corner on nets that global routing had taken as short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_SCRIPTS_DIR)/routed_timing.tcl

# Hold gets its margin here, on extracted wires: 10 ps, or
# ROUTED_HOLD_MARGIN. The earlier stages repair hold on estimates with the
# flow's HOLD_SLACK_MARGIN. Setup is repaired to ROUTED_SETUP_MARGIN
# (default 0 ps).
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 10}]
repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
