# PARTITION VIEWS
# One corner a run: with several corners loaded, every timing view gets
# the slow corner's clock to output. The SDC is read without its driving
# cells, which the top's own cells replace.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# Views of a database before routing take estimated wires.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
    if {![file readable $::env(VIEW_PARASITICS)]} {
        error "missing parasitics $::env(VIEW_PARASITICS)"
    }
    read_spef $::env(VIEW_PARASITICS)
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
set ::env(PWS_VIEW_SDC) 1
source $::env(PWS_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_TARGET)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_TARGET).lef
}
