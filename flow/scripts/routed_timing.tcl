# TIMING ON THE ROUTED EXTRACTION
# The clocks are aligned on the extracted wires, and the SDC is then read
# again, so that the port budgets count from this layout's mean clock
# arrival as sign-off counts them. The reference register chosen in the
# tree stage can lie far from the routed mean where clock gates split the
# registers' arrivals in two.
source $::env(FLOW_SCRIPTS_DIR)/clock_align.tcl

set spef $::env(RESULTS_DIR)/5_2_extracted.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach scene [scene_names] { read_spef -corner $scene $spef }

align_clocks routed

set ::clock_tree_built 1
source $::env(PWS_SDC_FILE)
set_propagated_clock [all_clocks]
