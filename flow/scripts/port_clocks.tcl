# EARLY CLOCKS FOR PORT REGISTERS
# The ports' least input delay is 0 ps from the register nearest the mean
# arrival, and the registers that capture them sit at the far ends of the
# spine, where the tree comes late. Each clock buffer or gate that drives
# such registers, and misses hold at them, is hung one level further up
# the tree, as long as that mends hold there and leaves setup met and hold
# elsewhere no worse than the margin. Only buffers are passed over, so no
# gate and no inversion changes.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set block [ord::get_db_block]

proc clock_input {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$pin eq ""} { set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"] }
    return $pin
}

# The registers and clock gates that a clock cell feeds, through buffers
# and gates, and itself.
proc clock_subtree {driver} {
    set cells [list $driver]
    set front [list $driver]
    while {[llength $front] && [llength $cells] < 600} {
        set next {}
        foreach cell $front {
            set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
            if {[llength $output] != 1} continue
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                set sink [get_cells -of_objects $load]
                set ref [get_property $sink ref_name]
                lappend cells $sink
                if {[string match BUF* $ref] || [string match ICG* $ref]} { lappend next $sink }
            }
        }
        set front $next
    }
    return $cells
}

# Worst slacks over a set of cells: hold and setup into their data pins,
# and through their data outputs.
proc worst_slacks {cells} {
    set hold_in 1e9
    set setup_in 1e9
    set hold_out 1e9
    set setup_out 1e9
    foreach cell $cells {
        set ref [get_property $cell ref_name]
        if {[string match BUF* $ref]} continue
        set gate [string match ICG* $ref]
        set clock_pin [clock_input $cell]
        foreach pin [get_pins -of_objects $cell] {
            if {$pin eq $clock_pin} continue
            set input [expr {[get_property $pin direction] eq "input"}]
            if {$gate && !$input} continue
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$input} {
                if {$hold ne "INF" && $hold < $hold_in} { set hold_in $hold }
                if {$setup ne "INF" && $setup < $setup_in} { set setup_in $setup }
            } else {
                if {$hold ne "INF" && $hold < $hold_out} { set hold_out $hold }
                if {$setup ne "INF" && $setup < $setup_out} { set setup_out $setup }
            }
        }
    }
    return [list $hold_in $setup_in $hold_out $setup_out]
}

# The driver of a cell's clock input, if it drives nothing but clock cells.
proc cell_above {cell} {
    set above [get_pins -quiet -of_objects [get_nets -of_objects [clock_input $cell]] -filter "direction==output"]
    if {[llength $above] != 1} { return "" }
    return [get_cells -of_objects $above]
}

# The net one buffer further up from a clock cell's input, or empty.
proc upper_clock_net {driver} {
    set buffer [cell_above $driver]
    if {$buffer eq "" || ![string match BUF* [get_property $buffer ref_name]]} { return "" }
    return [get_nets -of_objects [clock_input $buffer]]
}

proc clock_iterm {driver} {
    set inst [[ord::get_db_block] findInst [get_full_name $driver]]
    return [$inst findITerm [get_property [clock_input $driver] lib_pin_name]]
}

set inputs [get_ports -filter "direction == input" $::env(PORT_CLOCK_INPUTS)]
set drivers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [clock_input $register]
    if {[llength $clock_pin] != 1} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
    # Where a gate stands above the driver, the gate moves with its branch.
    set above [cell_above $driver]
    if {$above ne "" && [string match ICG* [get_property $above ref_name]]} { set driver $above }
    dict set drivers [get_full_name $driver] $driver
}

set moved 0
set levels 0
set stops [dict create]
dict for {name driver} $drivers {
    set steps 0
    set stop "four levels"
    set branch [clock_subtree $driver]
    while {$steps < 4} {
        lassign [worst_slacks $branch] hold_in setup_in hold_out setup_out
        if {$hold_in >= $margin} { set stop "hold met"; break }
        set upper [upper_clock_net $driver]
        if {$upper eq ""} { set stop "no buffer above"; break }
        set iterm [clock_iterm $driver]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [$block findNet [get_full_name $upper]]
        estimate_parasitics -placement
        lassign [worst_slacks $branch] new_hold_in new_setup_in new_hold_out new_setup_out
        # What the captured ports gain up to the margin has to outweigh
        # what the paths launched from the branch lose below it.
        set gain [expr {min($margin, $new_hold_in) - min($margin, $hold_in)}]
        set loss [expr {max(0.0, min($margin, $hold_out) - min($margin, $new_hold_out))}]
        set stop ""
        if {$gain <= 0} { set stop "no gain" }
        if {$new_setup_in < min(0, $setup_in) || $new_setup_out < min(0, $setup_out)} { set stop "setup" }
        if {$gain > 0 && $loss >= $gain} { set stop "hold further on" }
        if {$stop ne ""} {
            $iterm disconnect
            $iterm connect $old
            estimate_parasitics -placement
            break
        }
        incr steps
    }
    if {$steps} {
        incr moved
        incr levels $steps
    }
    dict incr stops $stop
}
utl::info FLW 790 "port registers behind [dict size $drivers] clock cells miss hold; $moved cells hung $levels levels further up; stopped by: [join [lmap {reason count} $stops {format "%s %d" $reason $count}] {, }]"
