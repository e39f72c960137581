# ECO 1 of the slice: MASKED is met when the word has any bit of the operand
# set, (v AND w) != 0, in place of (v AND w) = w.
source $::env(FLOW_SCRIPTS_DIR)/eco_common.tcl

# DATABASE
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set eco_new_nets {}
set eco_touched_nets {}
set eco_cut_nets {}
set eco_placed {}
set eco_removed_fillers 0
eco_index_registers
eco_index_rows

# CUT POINT
# eco_points.py names the one net that carries the condition's result, met,
# found by its function of the word, operand and condition registers.
# Synthesis shares terms between the four conditions, so the old MASKED
# term has no net of its own that could be swapped; met is chosen anew
# where condition 3 is selected.
source $::env(ECO_POINTS)
if {[llength $eco_met_nets] != 1} {
    eco_error "expected one net of the condition's result, got $eco_met_nets"
}
lassign [lindex $eco_met_nets 0] old_met old_inverted
eco_net $old_met
if {$old_inverted} {
    eco_error "the condition's result is found only inverted ($old_met)"
}

global_route -start_incremental

# ANY BIT OF THE OPERAND
# The registers give QN, so a NOR2 of inverted word and operand bits gives
# v & w. Each stands beside its word register: the word's low bits lead to
# the data memories with 15 ps to spare, and the register (SDFHx1) loses
# about 12 ps a femtofarad, so its new load is the smallest NOR2 input and
# a short wire.
set bit_nets {}
for {set bit 0} {$bit < 64} {incr bit} {
    set value u_atomic.result_value\[$bit\]
    set operand u_atomic.result_wait_operand\[$bit\]
    set net eco_masked_bit_$bit
    set connections [list A [eco_register_net $value QN] B [eco_register_net $operand QN] Y $net]
    set inst [eco_cell $net NOR2xp33_ASAP7_75t_L $connections]
    eco_place $inst {*}[eco_register_centre [list $value]]
    lappend bit_nets $net
}

# OR tree: 64 bits, 16 groups, 4 quarters, one term
set level_nets $bit_nets
set level 0
foreach width {4 4 4} {
    set next_nets {}
    for {set group 0} {$group * $width < [llength $level_nets]} {incr group} {
        set inputs [lrange $level_nets [expr {$group * $width}] [expr {$group * $width + $width - 1}]]
        set net eco_masked_or${level}_$group
        set connections [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $net]
        set master OR4x1_ASAP7_75t_L
        set inst [eco_cell $net $master $connections]
        eco_place $inst {*}[eco_centre $inputs]
        lappend next_nets $net
    }
    set level_nets $next_nets
    incr level
}
set new_term [lindex $level_nets 0]

# CONDITION 3
# condition = eval_arm ? eval_cond : (eval_forward ? after_cond : eval_line_cond),
# each bit built in low polarity from the registers' QN.
set arm_low [eco_register_net u_wait_eval.eval_arm QN]
set forward_low [eco_register_net u_wait_eval.eval_forward QN]
set condition_registers [list u_wait_eval.eval_arm u_wait_eval.eval_forward]
foreach bit {0 1} {
    foreach name {eval_cond after_cond eval_line_cond} {
        lappend condition_registers u_wait_eval.$name\[$bit\]
    }
}
set centre [eco_register_centre $condition_registers]
eco_place [eco_cell eco_arm INVx1_ASAP7_75t_L [list A $arm_low Y eco_arm]] {*}$centre
eco_place [eco_cell eco_forward INVx1_ASAP7_75t_L [list A $forward_low Y eco_forward]] {*}$centre
foreach bit {0 1} {
    set after_low [eco_register_net u_wait_eval.after_cond\[$bit\] QN]
    set line_low [eco_register_net u_wait_eval.eval_line_cond\[$bit\] QN]
    set arm_cond_low [eco_register_net u_wait_eval.eval_cond\[$bit\] QN]
    eco_place [eco_cell eco_line_cond_n_$bit AO22x1_ASAP7_75t_L \
        [list A1 eco_forward A2 $after_low B1 $forward_low B2 $line_low Y eco_line_cond_n_$bit]] {*}$centre
    eco_place [eco_cell eco_condition_n_$bit AO22x1_ASAP7_75t_L \
        [list A1 eco_arm A2 $arm_cond_low B1 $arm_low B2 eco_line_cond_n_$bit Y eco_condition_n_$bit]] {*}$centre
}
set driver [[[eco_net $old_met] getFirstOutput] getInst]
set box [$driver getBBox]
set met_centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
eco_place [eco_cell eco_masked_chosen NOR2x1_ASAP7_75t_L \
    [list A eco_condition_n_0 B eco_condition_n_1 Y eco_masked_chosen]] {*}$met_centre
eco_place [eco_cell eco_masked_other OR2x2_ASAP7_75t_L \
    [list A eco_condition_n_0 B eco_condition_n_1 Y eco_masked_other]] {*}$met_centre

# NEW RESULT
# met's loads move to met = condition 3 ? new term : old met.
set moved [eco_move_loads $old_met eco_met]
eco_place [eco_cell eco_met AO22x2_ASAP7_75t_L \
    [list A1 eco_masked_chosen A2 $new_term B1 eco_masked_other B2 $old_met Y eco_met]] {*}$met_centre
puts "ECO: $moved loads of $old_met moved to eco_met"

# ROUTING
global_connect
set rerouted [eco_route]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 0
set fillers {}
foreach vt {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# RECORD
set report [open $::env(ECO_REPORT) w]
puts $report "cells added [llength $eco_placed]"
puts $report "fillers removed $eco_removed_fillers"
puts $report "nets rerouted [llength $rerouted]"
puts $report "loads moved $moved from $old_met to eco_met"
foreach name $eco_placed {
    set inst [[ord::get_db_block] findInst $name]
    puts $report "cell $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $report
write_db $::env(ECO_TARGET)
puts "ECO DONE: [llength $eco_placed] cells, [llength $rerouted] nets rerouted"
