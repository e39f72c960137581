# FINAL TIMING
# The extracted parasitics go to each corner, as sign-off reads them, so
# that hold at the fast corner is not read with the slow corner's wires.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_SCRIPTS_DIR)/stage_report.tcl
write_stage_report 6_final
