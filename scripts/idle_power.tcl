source [file join [file dirname [info script]] read_engine.tcl]

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

if {[catch {
    set report [input POWER_REPORT]
    set limit [input POWER_LIMIT_PCT 15]
    set scope [input POWER_SCOPE pws_engine_tb/dut]
    set origin [input CHECK_ORIGIN "final netlists and extracted parasitics"]
    set log [need [input POWER_LOG]]
    set windows [dict create load [need [input POWER_LOAD_VCD]] idle [need [input POWER_IDLE_VCD]]]
    read_engine

    set figures [dict create]
    set file [open $log]
    while {[gets $file line] >= 0} {
        if {[regexp {^FIGURE\s+(\S+)\s+(\S+)} $line -> name value]} { dict set figures $name $value }
    }
    close $file

    # POWER IN EACH WINDOW
    # design_power gives internal, switching, leakage and total power of the
    # whole design, then of the sequential, combinational, clock, macro and
    # pad cells in turn. Standard cells are the sequential, combinational
    # and clock groups.
    set power [dict create]
    foreach window {load idle} {
        read_vcd -scope $scope [dict get $windows $window]
        with_output_to_variable text {report_activity_annotation}
        if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> bare]} {
            error "no activity annotation report after reading [dict get $windows $window]"
        }
        if {$annotated == 0 || $bare > 0.05 * ($annotated + $bare)} {
            error "the $window dump gives activity to $annotated pins and leaves $bare: its scope $scope does not match the netlist"
        }
        set groups [sta::design_power [lindex [sta::scenes] 0]]
        set totals {}
        foreach group {total sequential combinational clock macro pad} index {3 7 11 15 19 23} {
            dict set totals $group [lindex $groups $index]
        }
        dict set totals cells [expr {[dict get $totals sequential] + [dict get $totals combinational] + [dict get $totals clock]}]
        dict set totals pins "$annotated of [expr {$annotated + $bare}]"
        dict set power $window $totals
    }
} message]} {
    puts "POWER ERROR: [shown $message]"
    exit 2
}

# REPORT
set load [dict get $power load cells]
set idle [dict get $power idle cells]
set ratio [expr {$load > 0 ? 100.0 * $idle / $load : 100.0}]

set lines [power_head "IDLE POWER pws_engine, typical corner, mode [input CHECK_MODE func], clocks [input CHECK_CLOCKS propagated]" \
    $origin $figures $power]
lappend lines ""
lappend lines [format "%-6s %11s %14s %9s %13s %18s" "mW" sequential combinational clock "std cells" "memories (apart)"]
foreach window {load idle} {
    lappend lines [format "%-6s %11s %14s %9s %13s %18s" $window \
        [mw [dict get $power $window sequential]] [mw [dict get $power $window combinational]] \
        [mw [dict get $power $window clock]] [mw [dict get $power $window cells]] [mw [dict get $power $window macro]]]
}
lappend lines ""
lappend lines [format "idle / load of standard cells: %.1f%% (limit %s%%)" $ratio $limit]
if {$ratio <= $limit} {
    lappend lines "POWER PASS"
} else {
    lappend lines [format "POWER FAIL idle_power_pct %.1f" $ratio]
}

write_report $lines $report
exit [expr {$ratio <= $limit ? 0 : 1}]
