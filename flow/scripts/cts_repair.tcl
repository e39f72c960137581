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

# MEDIAN ARRIVAL
# The median rising arrival at the clock pins of the top's registers on a
# clock, at the slow corner; clock gates and hardened blocks are left out,
# as the flat timing check leaves them out.
proc median_register_arrival {clock_name} {
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend values $arrival
    }
    if {![llength $values]} { error "no register on $clock_name at the top" }
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# CLOCK ALIGNMENT
# CTS_ALIGN_CLOCK names a clock, the clock whose registers it must meet, and
# how far after them its registers are aimed in this stage's estimate (ps,
# slow corner). The tree builder balances each clock alone, and the AXI
# tree came out about 470 ps ahead of the core tree, whose registers wait
# for the slices' gates and trees. Buffers at the late clock's root make up
# the difference, the last of them past the aim, and some of them are then
# made faster to come nearest it; dont_touch keeps repair off them.
if {[info exists ::env(CTS_ALIGN_CLOCK)]} {
    lassign $::env(CTS_ALIGN_CLOCK) late_clock reference_clock aim
    if {$aim eq ""} { set aim 0 }
    set block [ord::get_db_block]
    set root_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $late_clock] sources] 0]]]
    set goal [expr {[median_register_arrival $reference_clock] + $aim}]
    set late [median_register_arrival $late_clock]
    set added 0
    while {$goal > $late && $added < 40} {
        set root_net [$root_port getNet]
        insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name clock_delay_$added -net_name clock_delay_net_$added
        incr added
        estimate_parasitics -placement
        set late [median_register_arrival $late_clock]
    }
    # The chain now ends at or past the aim. Its buffers are then made
    # faster one step at a time, each first in the low and then in the
    # super-low threshold flavour of the same footprint (8 to 13 ps and
    # then 4 to 7 ps more a buffer at SS, engine-29), for as many steps as
    # bring the registers nearest the aim.
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match clock_delay_* [$inst getName]]} { lappend chain [$inst getName] }
    }
    set chain [lsort -dictionary $chain]
    set steps {}
    foreach name $chain {
        lappend steps [list $name BUFx4_ASAP7_75t_L] [list $name BUFx4_ASAP7_75t_SL]
    }
    set taken 0
    set best 0
    set best_error [expr {abs($late - $goal)}]
    foreach step $steps {
        replace_cell {*}$step
        incr taken
        estimate_parasitics -placement
        set now [median_register_arrival $late_clock]
        set error [expr {abs($now - $goal)}]
        if {$error < $best_error - 0.05} {
            set best $taken
            set best_error $error
        } elseif {$now < $goal} {
            break
        }
    }
    foreach name $chain { replace_cell $name BUFx4_ASAP7_75t_R }
    foreach step [lrange $steps 0 [expr {$best - 1}]] { replace_cell {*}$step }
    estimate_parasitics -placement
    set late [median_register_arrival $late_clock]
    foreach inst [$block getInsts] {
        if {[string match clock_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    utl::info FLW 743 [format "%s delayed by %d buffers, made faster by %d steps: registers at %.1f ps, aim %.1f (%s %+.1f)" \
        $late_clock $added $best $late $goal $reference_clock $aim]
}

# BLOCK CLOCK ALIGNMENT
# CTS_BLOCK_CLOCK names a hardened block's clock pin and its clock, then
# four figures: the median insertion of the block's registers beyond the
# output of the cell that drives that pin (ps, slow corner); how much later
# that output comes against the top's registers in sign-off's extraction
# than in this stage's estimate (ps); how much later the block's registers
# come against the top's at the fast corner than at the slow one (ps); and
# the part of a slow-corner gain that a change of threshold voltage keeps
# at the fast corner.
#
# The tree builder left the blocks furthest from the root about 13 ps
# after the nearest ones (engine-23), and their registers up to 16.5 ps
# after the top's at SS and 19.1 ps at FF. Each block's pin is driven by a
# clock buffer of its own behind a clock gate of its own. The two cells
# are given the threshold-voltage flavours, of the same footprint, whose
# larger offset from the top's registers, at the slow corner as estimated
# and at the fast corner as foreseen from it, is the least. No cell moves
# and no net changes.
# The cell that drives a pin, when the pin is its only load.
proc sole_driver {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { return "" }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} { return "" }
    return [get_cells -of_objects $drivers]
}

# The flavours of a cell's master that share its footprint, its own first.
proc footprint_flavours {cell} {
    set name [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem own]} { return [list $name] }
    set width [[[ord::get_db] findMaster $name] getWidth]
    set names [list $name]
    foreach flavour {R L SL} {
        set other $stem$flavour
        if {$other eq $name} continue
        set master [[ord::get_db] findMaster $other]
        if {$master eq "NULL" || [$master getWidth] != $width || [get_lib_cells */$other] eq ""} continue
        lappend names $other
    }
    return $names
}

# Every choice of one name from each list.
proc combinations {lists} {
    if {![llength $lists]} { return [list {}] }
    set result {}
    foreach first [lindex $lists 0] {
        foreach rest [combinations [lrange $lists 1 end]] {
            lappend result [concat [list $first] $rest]
        }
    }
    return $result
}

if {[info exists ::env(CTS_BLOCK_CLOCK)]} {
    lassign $::env(CTS_BLOCK_CLOCK) block_pin block_clock block_insertion block_drift fast_extra fast_share
    set target [expr {[median_register_arrival $block_clock] - $block_insertion - $block_drift}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm $block_pin] eq "NULL"} continue
        set name [$inst getName]
        set pin [get_pins $name/$block_pin]
        set cells {}
        set buffer [sole_driver $pin]
        if {$buffer ne "" && [get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
            lappend cells $buffer
            set gate [sole_driver [get_pins -of_objects $buffer -filter "direction==input"]]
            if {$gate ne "" && [string match ICG* [get_property $gate ref_name]]} { lappend cells $gate }
        }
        if {![llength $cells]} {
            utl::warn FLW 745 "$name/$block_pin has no clock buffer of its own; left as built"
            continue
        }
        set output [get_pins -of_objects $buffer -filter "direction==output"]
        set before [get_property $output arrival_max_rise]
        set best ""
        foreach choice [combinations [lmap cell $cells { footprint_flavours $cell }]] {
            foreach cell $cells master $choice { replace_cell $cell $master }
            set at [get_property $output arrival_max_rise]
            set slow [expr {$at - $target}]
            set fast [expr {$before - $target + $fast_extra - ($before - $at) * $fast_share}]
            set worst [expr {max(abs($slow), abs($fast))}]
            if {$best eq "" || $worst < $best_worst - 0.05} {
                set best $choice
                set best_worst $worst
                set best_slow $slow
                set best_fast $fast
            }
        }
        foreach cell $cells master $best {
            replace_cell $cell $master
            [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 1
        }
        utl::info FLW 744 [format "%s/%s: registers foreseen %+.1f ps from the top's at the slow corner, %+.1f at the fast (were %+.1f, %+.1f): %s" \
            $name $block_pin $best_slow $best_fast [expr {$before - $target}] [expr {$before - $target + $fast_extra}] [join $best { }]]
    }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_SCRIPTS_DIR)/stage_report.tcl
write_stage_report 4_cts
