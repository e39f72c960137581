source [file join [file dirname [info script]] read_engine.tcl]

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

set groups {clock gates registers repair ports logic}
set titles {clock "clock network" gates "clock gates" registers registers repair "repair buffers" \
    ports "port buffers" logic "other logic" cells "std cells" memories "memories (apart)"}

if {[catch {
    set report [input POWER_REPORT]
    set scope [input POWER_SCOPE pws_engine_tb/dut]
    set origin [input CHECK_ORIGIN "final netlists and extracted parasitics"]
    set tolerance [input POWER_MATCH_PCT 0.5]
    set log [need [input POWER_LOG]]
    set windows [dict create load [need [input POWER_LOAD_VCD]] idle [need [input POWER_IDLE_VCD]]]
    set slices [read_engine]

    set figures [dict create]
    set file [open $log]
    while {[gets $file line] >= 0} {
        if {[regexp {^FIGURE\s+(\S+)\s+(\S+)} $line -> name value]} { dict set figures $name $value }
    }
    close $file

    # CLASSES
    # The first match wins. A combinational cell is in the clock network
    # when the timer carries a clock on every one of its outputs, or when
    # the clock tree builder named it; the timer's clock runs from the
    # clock ports through buffers, inverters and gates to the register
    # clock pins.
    set repair_name {^(load_slew|rebuffer|hold|wire|max_length|split)\d+$}
    set port_name {^(input|output)\d+$}
    set clock_name {^(clkbuf|clkload|clock_delay)}
    set register_cell {^(DFF|SDF|DHL|DLL)}

    set members [dict create]
    set counts [dict create]
    set unclassed {}
    set named_only 0
    set traced_only 0
    set classed 0
    foreach level [linsert $slices 0 top] {
        foreach inst [get_cells [expr {$level eq "top" ? "*" : "$level/*"}]] {
            if {[get_property $inst is_hierarchical]} continue
            set cell [get_property $inst liberty_cell]
            set ref [get_property $inst ref_name]
            set name [get_name $inst]
            if {[get_property $cell is_memory]} {
                set group memories
            } elseif {[get_property $cell is_clock_gate]} {
                set group gates
            } elseif {[get_property $cell is_sequential]} {
                if {![regexp $register_cell $ref]} {
                    lappend unclassed "[get_full_name $inst] ($ref, sequential but no flip-flop or latch)"
                    continue
                }
                set group registers
            } elseif {[get_property $cell is_macro]} {
                lappend unclassed "[get_full_name $inst] ($ref, a macro that is not a memory)"
                continue
            } else {
                set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
                set traced [expr {[llength $outputs] > 0}]
                foreach pin $outputs {
                    if {![sta::is_clock $pin]} { set traced 0 }
                }
                set named [regexp $clock_name $name]
                if {$named && !$traced} { incr named_only }
                if {$traced && !$named} { incr traced_only }
                if {$traced || $named} {
                    set group clock
                } elseif {[regexp $repair_name $name]} {
                    set group repair
                } elseif {[regexp $port_name $name]} {
                    set group ports
                } else {
                    set group logic
                }
            }
            dict lappend members [list $level $group] $inst
            dict incr counts [list $level $group]
            incr classed
        }
    }
    if {[llength $unclassed]} {
        error "[llength $unclassed] cells fit no group, first [join [lrange $unclassed 0 4] {, }]"
    }
    set leaves [llength [sta::network_leaf_instances]]
    if {$classed != $leaves} {
        error "$classed cells were classed of $leaves in the design: some cells sit below neither the top nor a slice"
    }

    # POWER IN EACH WINDOW
    # design_power's sequential, combinational and clock groups are the
    # idle power check's standard cells, to hold the sum of groups against.
    set power [dict create]
    set scene [lindex [sta::scenes] 0]
    foreach window {load idle} {
        if {[catch {read_vcd -scope $scope [dict get $windows $window]}]} {
            error "the $window dump [dict get $windows $window] can not be read under the scope $scope"
        }
        with_output_to_variable text {report_activity_annotation}
        if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> bare]} {
            error "no activity annotation report after reading [dict get $windows $window]"
        }
        if {$annotated == 0 || $bare > 0.05 * ($annotated + $bare)} {
            error "the $window dump gives activity to $annotated pins and leaves $bare: its scope $scope does not match the netlist"
        }
        dict set power $window pins "$annotated of [expr {$annotated + $bare}]"

        dict for {key insts} $members {
            set total 0.0
            set leakage 0.0
            foreach inst $insts {
                set parts [sta::instance_power $inst $scene]
                set total [expr {$total + [lindex $parts 3]}]
                set leakage [expr {$leakage + [lindex $parts 2]}]
            }
            dict set power $window $key [list $total $leakage]
        }

        set design [sta::design_power $scene]
        dict set power $window check [expr {[lindex $design 7] + [lindex $design 11] + [lindex $design 15]}]
        dict set power $window check_memories [lindex $design 19]
    }
} message]} {
    puts "POWER ERROR: [shown $message]"
    exit 2
}

# SUMS PER LEVEL
proc level_sum {power window levels group} {
    set total 0.0
    set leakage 0.0
    foreach level $levels {
        foreach part [expr {$group eq "cells" ? $::groups : [list $group]}] {
            if {[dict exists $power $window [list $level $part]]} {
                lassign [dict get $power $window [list $level $part]] part_total part_leakage
                set total [expr {$total + $part_total}]
                set leakage [expr {$leakage + $part_leakage}]
            }
        }
    }
    return [list $total $leakage]
}

proc share {part whole} {
    if {$whole <= 0} { return "-" }
    format %.1f%% [expr {100.0 * $part / $whole}]
}

# REPORT
set lines [power_head "POWER BREAKDOWN pws_engine, typical corner, mode [input CHECK_MODE func], clocks [input CHECK_CLOCKS propagated]" \
    $origin $figures $power]
lappend lines ""
lappend lines "groups, first match wins:"
lappend lines "  memories        memory macros, kept apart from the standard cells"
lappend lines "  clock gates     integrated clock gates (ICG)"
lappend lines "  registers       flip-flops and latches (DFF, SDF, DHL, DLL)"
lappend lines "  clock network   every output carries a clock in the timer, or named clkbuf, clkload, clock_delay"
lappend lines "  repair buffers  named load_slew, rebuffer, hold, wire, max_length, split and a number"
lappend lines "  port buffers    named input or output and a number"
lappend lines "  other logic     every other combinational cell"
lappend lines "clock network cells found by name alone $named_only, by the timer alone $traced_only"
lappend lines ""

set row "%-17s %8s %8s %8s %11s"
lappend lines [format $row cells top "slices" engine "each slice"]
foreach group [concat $groups memories] {
    set each [lmap level [linsert $slices 0 top] {
        expr {[dict exists $counts [list $level $group]] ? [dict get $counts [list $level $group]] : 0}
    }]
    set top [lindex $each 0]
    set sliced [tcl::mathop::+ {*}[lrange $each 1 end]]
    lappend lines [format $row [dict get $titles $group] $top $sliced [expr {$top + $sliced}] \
        [join [lsort -unique -integer [lrange $each 1 end]] /]]
}

set row "%-17s %8s %6s %8s   %8s %6s %8s   %8s %8s   %8s %6s %8s"
foreach window {load idle} {
    set top_cells [lindex [level_sum $power $window top cells] 0]
    set slice_cells [lindex [level_sum $power $window $slices cells] 0]
    set engine_cells [expr {$top_cells + $slice_cells}]
    lappend lines ""
    lappend lines [format $row "$window, mW" top share leakage "slices" share leakage "slice min" max engine share leakage]
    foreach group [concat $groups cells memories] {
        lassign [level_sum $power $window top $group] top top_leakage
        lassign [level_sum $power $window $slices $group] sliced slice_leakage
        set each [lmap slice $slices { lindex [level_sum $power $window [list $slice] $group] 0 }]
        set engine [expr {$top + $sliced}]
        set shares [expr {$group eq "memories" ? {"" "" ""} : [list [share $top $top_cells] [share $sliced $slice_cells] [share $engine $engine_cells]]}]
        lappend lines [format $row [dict get $titles $group] \
            [mw $top] [lindex $shares 0] [mw $top_leakage] \
            [mw $sliced] [lindex $shares 1] [mw $slice_leakage] \
            [mw [tcl::mathfunc::min {*}$each]] [mw [tcl::mathfunc::max {*}$each]] \
            [mw $engine] [lindex $shares 2] [mw [expr {$top_leakage + $slice_leakage}]]]
    }
}

# TOTALS
# A difference means a cell was missed or counted twice.
set mismatches {}
lappend lines ""
foreach window {load idle} {
    set summed [lindex [level_sum $power $window [linsert $slices 0 top] cells] 0]
    set check [dict get $power $window check]
    set difference [expr {$check > 0 ? 100.0 * abs($summed - $check) / $check : 100.0}]
    lappend lines [format "%s std cells: %s mW by instance, %s mW as the idle power check sums them (%.2f%%, limit %s%%); memories %s mW and %s mW" \
        $window [mw $summed] [mw $check] $difference $tolerance \
        [mw [lindex [level_sum $power $window [linsert $slices 0 top] memories] 0]] [mw [dict get $power $window check_memories]]]
    if {$difference > $tolerance} {
        lappend mismatches [format "%s window: standard cells sum to %s mW by instance against %s mW in the idle power check" $window [mw $summed] [mw $check]]
    }
}
foreach mismatch $mismatches { lappend lines "POWER ERROR: $mismatch" }
if {![llength $mismatches]} { lappend lines "POWER DONE" }

write_report $lines $report
exit [expr {[llength $mismatches] ? 2 : 0}]
