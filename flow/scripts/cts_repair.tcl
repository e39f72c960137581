# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own beside its clock pin, fed from
# the net one level above the leaf that clocks the nearest register among
# those that shared its clock net. The memory then arrives with the
# registers, and its 25 fF pin stays off the leaf nets.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach entry $::memory_clocks {
    lassign $entry memory_name net_name registers
    set memory [$block findInst $memory_name]
    set clock_pin [$memory findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach name $registers {
        set register [$block findInst $name]
        if {$register eq "NULL"} continue
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $register
            set nearest_distance $distance
        }
    }

    set source [$block findNet $net_name]
    if {$nearest ne ""} {
        set source [[$nearest findITerm CLK] getNet]
        set driver [$source getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set source [[[$driver getInst] findITerm A] getNet]
        }
    }

    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_memory_$count"]
    set output [odb::dbNet_create $block "clknet_memory_$count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    set box [$memory getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * int(2 * $micron) - ($side < 0 ? [$clock_buffer getWidth] : 0)}] \
        [expr {$pin_y - [$clock_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    incr count
}
global_connect
utl::info FLW 742 "clocked $count memories from the register tree"

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now.
set ::clock_tree_built 1
source $::env(PWS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ALIGNMENT
# CTS_ALIGN_CLOCK names a clock and the clock whose registers it must meet.
# The tree builder balances each clock alone, and the AXI tree came out
# about 470 ps ahead of the core tree, whose registers wait for the slices'
# gates and trees. Buffers at the late clock's root make up the difference
# to within half a buffer; dont_touch keeps repair off them.
proc mean_register_arrival {clock_name} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

if {[info exists ::env(CTS_ALIGN_CLOCK)]} {
    lassign $::env(CTS_ALIGN_CLOCK) late_clock reference_clock
    set block [ord::get_db_block]
    set root_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $late_clock] sources] 0]]]
    set reference [mean_register_arrival $reference_clock]
    set late [mean_register_arrival $late_clock]
    set added 0
    set step 0.0
    while {$reference - $late > $step / 2 && $added < 40} {
        set root_net [$root_port getNet]
        set buffer [insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name clock_delay_$added -net_name clock_delay_net_$added]
        incr added
        estimate_parasitics -placement
        set later [mean_register_arrival $late_clock]
        set step [expr {$later - $late}]
        set late $later
    }
    foreach inst [$block getInsts] {
        if {[string match clock_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    utl::info FLW 743 "$late_clock delayed by $added buffers: registers at [format %.1f $late], $reference_clock at [format %.1f $reference]"
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_SCRIPTS_DIR)/stage_report.tcl
write_stage_report 4_cts
