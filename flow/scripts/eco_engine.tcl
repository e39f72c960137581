# ECO 1 of the top: the ten event counters stop at all ones, and a write
# loads the bytes that wstrb selects in place of clearing the counter.
source $::env(FLOW_SCRIPTS_DIR)/eco_common.tcl

# DATABASE
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set eco_new_nets {}
set eco_touched_nets {}
set eco_cut_nets {}
set eco_placed {}
set eco_removed_fillers 0
eco_index_registers
eco_index_rows

# CUT POINTS
# eco_points.py names each counter's clear (its write strobe or the reset),
# the write data handshake, both found by their function of the request
# registers, and the write data registers that synthesis kept.
source $::env(ECO_POINTS)
for {set counter 0} {$counter < 10} {incr counter} {
    if {![info exists eco_counter_clear($counter)]} {
        eco_error "counter $counter: no net of its write strobe joined with the reset"
    }
    lassign $eco_counter_clear($counter) net inverted
    eco_net $net
    if {$inverted} {
        eco_error "the clear of counter $counter is found only inverted ($net)"
    }
}
lassign $eco_write_handshake handshake inverted
eco_net $handshake
if {$inverted} {
    eco_error "the write data handshake is found only inverted ($handshake)"
}
if {[llength $eco_kept_wdata] == 0} {
    eco_error "no write data register to take the clock and name from"
}

global_route -start_incremental

# SHARED TERMS
# The request fields and the reset come from registers, which give QN. The
# reset register's output leads the reset tree with little slack, so it
# gains only one buffer beside the register, which drives the counters.
set reset_low eco_core_reset_n
eco_place [eco_cell eco_core_reset_n BUFx2_ASAP7_75t_R [list A [eco_register_net u_clkrst.core_reset QN] Y $reset_low]] \
    {*}[eco_register_centre u_clkrst.core_reset]
for {set byte 0} {$byte < 4} {incr byte} {
    set strobe_low($byte) [eco_register_net u_axi.request_wstrb\[$byte\] QN]
    set strobe_high($byte) eco_wstrb_$byte
    eco_place [eco_cell eco_wstrb_$byte INVx2_ASAP7_75t_R [list A $strobe_low($byte) Y $strobe_high($byte)]] \
        {*}[eco_register_centre [list u_axi.request_wstrb\[$byte\]]]
}

# WRITE DATA REGISTERS
# Synthesis kept only the bits that CTRL reads. The others are added, each
# loading s_axi_wdata on the handshake: D = handshake ? wdata : Q, as one
# OAI22 of the inverted terms.
# The port's least delay counts from the tree's mean arrival, so a hold
# buffer (HB3, some 20 ps at FF) keeps the short path from the port in time.
set kept_register [eco_register u_axi.request_wdata\[[lindex $eco_kept_wdata 0]\]]
set kept_name [$kept_register getName]

# The new registers are dealt in turn to the leaf nets of the AXI clock
# tree that clock u_axi, about seven to a leaf of some twenty sinks, and
# each stands beside that leaf's registers.
array unset leaf_registers
foreach name [lsort [array names eco_registers u_axi.*]] {
    set net [[[$eco_registers($name) findITerm CLK] getNet] getName]
    lappend leaf_registers($net) $name
}
set leaves [lsort [array names leaf_registers]]
if {[llength $leaves] == 0} {
    eco_error "no clock leaf net of u_axi"
}
set added 0
set handshake_low eco_wdata_handshake_n
eco_place [eco_cell $handshake_low INVx2_ASAP7_75t_R [list A $handshake Y $handshake_low]] \
    {*}[eco_register_centre [list u_axi.request_wdata\[[lindex $eco_kept_wdata 0]\]]]
for {set bit 0} {$bit < 32} {incr bit} {
    if {[lsearch -exact $eco_kept_wdata $bit] >= 0} {
        set wdata_low($bit) [eco_register_net u_axi.request_wdata\[$bit\] QN]
        continue
    }
    set port [[ord::get_db_block] findBTerm s_axi_wdata\[$bit\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        eco_error "no port s_axi_wdata\[$bit\]"
    }
    set port_net [[$port getNet] getName]
    set name [string map [list "\\\[[lindex $eco_kept_wdata 0]\\\]" "\\\[$bit\\\]"] $kept_name]
    set wdata_low($bit) eco_wdata_q_n_$bit
    set leaf [lindex $leaves [expr {$added % [llength $leaves]}]]
    incr added
    set register [eco_cell $name DFFHQNx1_ASAP7_75t_R [list CLK $leaf D eco_wdata_d_$bit QN $wdata_low($bit)]]
    eco_place $register {*}[eco_register_centre $leaf_registers($leaf)]
    set delay [eco_cell eco_wdata_late_$bit HB3xp67_ASAP7_75t_R [list A $port_net Y eco_wdata_late_$bit]]
    eco_place $delay {*}[eco_centre [list eco_wdata_d_$bit]]
    set inverter [eco_cell eco_wdata_n_$bit INVx1_ASAP7_75t_R [list A eco_wdata_late_$bit Y eco_wdata_n_$bit]]
    eco_place $inverter {*}[eco_centre [list eco_wdata_d_$bit]]
    set select [eco_cell eco_wdata_d_$bit OAI22x1_ASAP7_75t_R \
        [list A1 $handshake_low A2 eco_wdata_n_$bit B1 $handshake B2 $wdata_low($bit) Y eco_wdata_d_$bit]]
    eco_place $select {*}[eco_centre [list eco_wdata_d_$bit]]
}
eco_index_registers

# Each write data bit and each strobe reaches the ten counters through one
# buffer beside its register, since the registers' QN (x1) drove the ten
# loads and the wire to u_csr with 0.43 ns of slew, over the 0.32 ns limit.
for {set bit 0} {$bit < 32} {incr bit} {
    set wdata_far($bit) eco_wdata_far_n_$bit
    eco_place [eco_cell eco_wdata_far_n_$bit BUFx4f_ASAP7_75t_R [list A $wdata_low($bit) Y $wdata_far($bit)]] \
        {*}[eco_register_centre [list u_axi.request_wdata\[$bit\]]]
}
for {set byte 0} {$byte < 4} {incr byte} {
    set strobe_far($byte) eco_wstrb_far_n_$byte
    eco_place [eco_cell eco_wstrb_far_n_$byte BUFx4f_ASAP7_75t_R [list A $strobe_low($byte) Y $strobe_far($byte)]] \
        {*}[eco_register_centre [list u_axi.request_wstrb\[$byte\]]]
}

# COUNTERS
# With L the write of a selected byte and H the write of another, the next
# value is (L & wdata) | (H & Q) | old | S: old, the frozen next value, is 0
# under reset or a write, and S sets all ones where the sum passes the top.
# An increment is 15 at most, so the sum passes the top only where bits 31
# to 4 are all ones and the carry into bit 4 clears it. S is taken from
# those bits and from old bit 4, because old bit 31 comes at the end of the
# adder's carry chain with some 70 ps to spare.
for {set counter 0} {$counter < 10} {incr counter} {
    set clear [lindex $eco_counter_clear($counter) 0]
    set prefix eco_counter${counter}
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend registers u_csr.counter\[$counter\]\[$bit\]
    }
    set centre [eco_register_centre $registers]

    # write without reset (clear and not reset), and its byte selects in low
    # polarity
    eco_place [eco_cell ${prefix}_write AND2x2_ASAP7_75t_R [list A $clear B $reset_low Y ${prefix}_write]] {*}$centre
    for {set byte 0} {$byte < 4} {incr byte} {
        set bytes {}
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend bytes u_csr.counter\[$counter\]\[$bit\]
        }
        set byte_centre [eco_register_centre $bytes]
        eco_place [eco_cell ${prefix}_load_n_$byte NAND2x1_ASAP7_75t_R \
            [list A ${prefix}_write B $strobe_high($byte) Y ${prefix}_load_n_$byte]] {*}$byte_centre
        eco_place [eco_cell ${prefix}_hold_n_$byte NAND2x1_ASAP7_75t_R \
            [list A ${prefix}_write B $strobe_far($byte) Y ${prefix}_hold_n_$byte]] {*}$byte_centre
    }

    # saturation: bits 31 to 4 all ones, old bit 4 clear, and no clear
    set ones {}
    for {set group 0} {$group < 7} {incr group} {
        set connections {}
        set group_registers {}
        foreach bit [list [expr {4 + 4 * $group}] [expr {5 + 4 * $group}] [expr {6 + 4 * $group}] [expr {7 + 4 * $group}]] \
            pin {A B C D} {
            lappend connections $pin [eco_register_net u_csr.counter\[$counter\]\[$bit\] QN]
            lappend group_registers u_csr.counter\[$counter\]\[$bit\]
        }
        lappend connections Y ${prefix}_ones_$group
        eco_place [eco_cell ${prefix}_ones_$group NOR4xp75_ASAP7_75t_R $connections] {*}[eco_register_centre $group_registers]
        lappend ones ${prefix}_ones_$group
    }
    eco_place [eco_cell ${prefix}_upper_n NAND4xp75_ASAP7_75t_R \
        [list A [lindex $ones 0] B [lindex $ones 1] C [lindex $ones 2] D [lindex $ones 3] Y ${prefix}_upper_n]] {*}$centre
    eco_place [eco_cell ${prefix}_lower_n NAND3x1_ASAP7_75t_R \
        [list A [lindex $ones 4] B [lindex $ones 5] C [lindex $ones 6] Y ${prefix}_lower_n]] {*}$centre
    set carry_old [[[[eco_register u_csr.counter\[$counter\]\[4\]] findITerm D] getNet] getName]
    eco_place [eco_cell ${prefix}_saturate NOR4xp75_ASAP7_75t_R \
        [list A ${prefix}_upper_n B ${prefix}_lower_n C $carry_old D $clear Y ${prefix}_saturate]] {*}$centre
    eco_place [eco_cell ${prefix}_full BUFx4f_ASAP7_75t_R [list A ${prefix}_saturate Y ${prefix}_full]] {*}$centre

    # each bit's next value
    for {set bit 0} {$bit < 32} {incr bit} {
        set byte [expr {$bit / 8}]
        set register [eco_register u_csr.counter\[$counter\]\[$bit\]]
        set d_pin [$register findITerm D]
        set old [[$d_pin getNet] getName]
        set q_low [eco_register_net u_csr.counter\[$counter\]\[$bit\] QN]
        set here [eco_register_centre [list u_csr.counter\[$counter\]\[$bit\]]]
        eco_place [eco_cell ${prefix}_data_$bit OAI22x1_ASAP7_75t_R \
            [list A1 ${prefix}_load_n_$byte A2 $wdata_far($bit) B1 ${prefix}_hold_n_$byte B2 $q_low Y ${prefix}_data_$bit]] {*}$here
        eco_place [eco_cell ${prefix}_next_$bit OR3x1_ASAP7_75t_SL \
            [list A ${prefix}_data_$bit B $old C ${prefix}_full Y ${prefix}_next_$bit]] {*}$here
        $d_pin disconnect
        $d_pin connect [eco_net ${prefix}_next_$bit]
        lappend eco_cut_nets $old
        lappend eco_touched_nets $old
    }
}

# ROUTING
global_connect
set rerouted [eco_route]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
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
foreach name $eco_placed {
    set inst [[ord::get_db_block] findInst $name]
    puts $report "cell $name [[$inst getMaster] getName] [$inst getLocation]"
}
close $report
write_db $::env(ECO_TARGET)
puts "ECO DONE: [llength $eco_placed] cells, [llength $rerouted] nets rerouted"
