# SETUP REPAIR
# Repair against the ideal clock before legalization. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
