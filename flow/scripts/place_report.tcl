source $::env(FLOW_SCRIPTS_DIR)/stage_report.tcl
write_stage_report 3_place
