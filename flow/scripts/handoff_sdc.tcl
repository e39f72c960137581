# HAND-OFF CONSTRAINTS
# The SDC finds its port references with a procedure of the sign-off
# installation, which an integrator may not have. The constraints are
# therefore written out resolved from the final layout, one file a mode.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(SDC_SOURCE)
read_spef $::env(SDC_PARASITICS)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SDC_MODE)
source $::env(PWS_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SDC_PARASITICS)

write_sdc -no_timestamp $::env(SDC_TARGET)
