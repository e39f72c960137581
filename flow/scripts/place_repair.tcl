# SETUP REPAIR
# Repair against the ideal clock before legalization. Hold waits for the
# clock tree.
source $::env(REPAIR_SETTINGS_TCL)
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
