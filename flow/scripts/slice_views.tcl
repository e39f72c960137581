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

# REGISTER INSERTION
# The median clock arrival of the registers beyond the clock pin, at a few
# slews of the clock at that pin, for a partition that VIEW_INSERTION asks
# it of. The top's tree stage aligns the slices by it, at the slew that its
# own tree gives.
if {[info exists ::env(VIEW_INSERTION)] && $::env(VIEW_INSERTION)} {
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
        lappend register_pins $pin
    }
    set clock_ports {}
    foreach clock [all_clocks] { lappend clock_ports {*}[get_property $clock sources] }
    set channel [open $::env(VIEW_TARGET)_$corner.insertion w]
    foreach slew {0 20 40 60 80} {
        set_input_transition $slew $clock_ports
        set arrivals {}
        foreach pin $register_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} { error "no register clock arrival in the $corner view" }
        set arrivals [lsort -real $arrivals]
        puts $channel [format "slew %d insertion %.2f registers %d corner %s" \
            $slew [lindex $arrivals [expr {[llength $arrivals] / 2}]] [llength $arrivals] $corner]
    }
    close $channel
    set_input_transition 0 $clock_ports
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_TARGET).lef
}
