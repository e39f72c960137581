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

source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now.
set ::clock_tree_built 1
source $::env(PWS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ALIGNMENT
source $::env(FLOW_SCRIPTS_DIR)/clock_align.tcl
align_clocks tree

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_SCRIPTS_DIR)/stage_report.tcl
write_stage_report 4_cts
