source [file join [file dirname [info script]] read_engine.tcl]

# The engine either as its netlists with parasitics, or as one instance of
# its timing view in a wrapper with the same ports. Both read the same
# constraints, whose port budgets refer to the clock ports.
if {[catch {
    set side [input VIEW_SIDE]
    set report [input VIEW_REPORT]
    if {$side eq "netlist"} {
        read_engine
    } elseif {$side eq "view"} {
        foreach lib [input CHECK_LIBS] { read_liberty [need $lib] }
        read_liberty [need [input VIEW_LIB]]
        read_verilog [need [input VIEW_CONTEXT]]
        link_design [input VIEW_WRAPPER]
        set block [get_cells -quiet u_block]
        if {![llength $block] || [get_property $block liberty_cell] eq "NULL"} {
            error "u_block is not linked to a timing view"
        }
        source [need [input CHECK_SDC]]
        set_propagated_clock [all_clocks]
    } else {
        error "VIEW_SIDE must be netlist or view, not $side"
    }
} message]} {
    puts "VIEW ERROR: [shown $message]"
    exit 2
}

# PORT SLACK
# Worst setup and hold slack of the paths through each port bit, "-" where
# none is timed.
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} { return "-" }
    format %.1f $value
}

set lines {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    lappend lines [format "%-24s %-6s %10s %10s" $port [get_property $object direction] \
        [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts "VIEW DONE $side: [llength $lines] port bits in [shown $report]"
