# SCAN CHAINS
# The scan flops of each clock are ordered along a serpentine over bands of
# the core, from south to north, and the order is cut into chains of near
# equal length. SCAN_CLOCK_CHAINS pairs each clock port with its number of
# chains, so that no chain crosses between clock trees; chains are numbered
# in that order, and chain n runs from scan_in[n] to scan_out[n]. SDFH has
# only QN, so data inverts from one flop to the next.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {20 * 0.27 * $micron}]
set core_right [[$block getCoreArea] xMax]
set plan [expr {[info exists ::env(SCAN_CLOCK_CHAINS)] ? $::env(SCAN_CLOCK_CHAINS) : [list * $::env(SCAN_CHAINS)]}]

proc net_of {block terminal name} {
    set net [$terminal getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $terminal connect $net
    }
    return $net
}

# The port a clock pin is driven from, through buffers, inverters and gates.
proc clock_port {net} {
    global clock_ports
    set path {}
    while {$net ne "NULL"} {
        if {[info exists clock_ports([$net getName])]} {
            set port $clock_ports([$net getName])
            break
        }
        lappend path [$net getName]
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port ""
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} {
            set port ""
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} { set port "" }
    foreach name $path { set clock_ports($name) $port }
    return $port
}

# Centre of a block pin, in database units.
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The segments go to the copies in the order that puts the end of each
# segment nearest the scan input of its copy, by exhaustive search over
# the eight copies. A segment is reversed where its first flop lies nearer.
proc partition_segments {block segments partitions} {
    set count [llength $segments]
    if {$count != [llength $partitions]} {
        utl::error FLW 736 "[llength $partitions] partitions for $count chains"
    }
    set cost {}
    set flip {}
    foreach segment $segments {
        set row {}
        set flip_row {}
        lassign [[lindex $segment 0] getLocation] first_x first_y
        lassign [[lindex $segment end] getLocation] last_x last_y
        foreach name $partitions {
            lassign [pin_centre [[$block findInst $name] findITerm "scan_in\[0\]"]] x y
            set to_last [expr {abs($last_x - $x) + abs($last_y - $y)}]
            set to_first [expr {abs($first_x - $x) + abs($first_y - $y)}]
            lappend row [expr {min($to_last, $to_first)}]
            lappend flip_row [expr {$to_first < $to_last}]
        }
        lappend cost $row
        lappend flip $flip_row
    }

    global assignment
    set assignment [dict create best {} cost -1]
    assign_copies $cost {} 0

    set ordered [lrepeat $count {}]
    set segment_index 0
    foreach segment $segments copy [dict get $assignment best] {
        if {[lindex $flip $segment_index $copy]} { set segment [lreverse $segment] }
        lset ordered $copy $segment
        incr segment_index
    }
    return $ordered
}

proc assign_copies {cost taken total} {
    global assignment
    set best_cost [dict get $assignment cost]
    if {$best_cost >= 0 && $total >= $best_cost} return
    set segment_index [llength $taken]
    if {$segment_index == [llength $cost]} {
        set assignment [dict create best $taken cost $total]
        return
    }
    for {set copy 0} {$copy < [llength $cost]} {incr copy} {
        if {$copy in $taken} continue
        assign_copies $cost [concat $taken $copy] [expr {$total + [lindex $cost $segment_index $copy]}]
    }
}

# Chain n goes on from its last top flop through a lockup latch, clocked
# with that flop, into the block's chains 0 to N-1 in series. The latch
# holds the top flop's data over the low phase, so the block's later tree
# can't race it. The RTL ties the block's scan inputs low; the ties go.
proc through_partition {block name chains previous last_flop chain} {
    set inst [$block findInst $name]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    lassign [$last_flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    $latch setDoNotTouch 1

    for {set part 0} {$part < $chains} {incr part} {
        set scan_input [$inst findITerm "scan_in\[$part\]"]
        set tied [$scan_input getNet]
        if {$tied ne "NULL"} {
            $scan_input disconnect
            drop_tie $tied
        }
        $scan_input connect $previous
        set scan_output [$inst findITerm "scan_out\[$part\]"]
        set open [$scan_output getNet]
        if {$open eq "NULL"} {
            set open [odb::dbNet_create $block "${name}_scan_out_$part"]
            $scan_output connect $open
        }
        set previous $open
    }
    return $previous
}

# A tie net with no load left goes, with its tie cell.
proc drop_tie {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $net
    }
}

# PARTITIONS
# SCAN_PARTITIONS names a hardened block and its chain count. Each chain of
# the first clock then runs on through the chains of one copy of the block,
# in series, so these chains are cut along x (bands run north to south) and
# each ends near the copy that it enters.
set partitions {}
if {[info exists ::env(SCAN_PARTITIONS)] && [llength $::env(SCAN_PARTITIONS)]} {
    lassign $::env(SCAN_PARTITIONS) partition_master partition_chains
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [$inst getName] }
    }
    set partitions [lsort -dictionary $partitions]
}
set core_top [[$block getCoreArea] yMax]

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {[llength $partitions]} {
        set row [expr {int($x / $band)}]
        set along [expr {$row % 2 ? $core_top - $y : $y}]
    } else {
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? $core_right - $x : $x}]
    }
    set group ""
    foreach {pattern count} $plan {
        if {[string match $pattern $port]} { set group $pattern; break }
    }
    if {$group eq ""} {
        utl::error FLW 734 "[$inst getName] is clocked from '$port', which SCAN_CLOCK_CHAINS does not name"
    }
    dict lappend groups $group [list $row $along $inst]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach {pattern count} $plan {
    if {![dict exists $groups $pattern]} {
        utl::error FLW 731 "no scan flops on clock $pattern"
    }
    # band first, then the place along it (the second sort is stable)
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $pattern]]] { lindex $entry 2 }]
    set flop_count [llength $ordered]
    if {$flop_count < $count} {
        utl::error FLW 735 "$flop_count scan flops on clock $pattern for $count chains"
    }

    set segments {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $flop_count / $count}]
        set last [expr {($part + 1) * $flop_count / $count - 1}]
        lappend segments [lrange $ordered $first $last]
    }
    if {$pattern eq [lindex $plan 0] && [llength $partitions]} {
        set segments [partition_segments $block $segments $partitions]
    }

    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set core [$block getCoreArea]
    foreach segment $segments {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 732 "no scan_in\[$chain\] or scan_out\[$chain\] port"
        }
        set previous [net_of $block $scan_in "scan_in\[$chain\]"]

        # Each scan input enters through a buffer of its own at its pin, as
        # the other ports do, since the ports were buffered before the
        # chains existed. Setup repair would take out a lone repeater.
        set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        set pin_box [$scan_in getBBox]
        $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
            [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set previous $buffered

        foreach inst $segment {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
            puts $report "$chain [$inst getName]"
        }

        # The RTL ties scan_out low; its tie cell goes once the port moves.
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set drivers {}
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
            }
            if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
                foreach driver $drivers {
                    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
                }
                odb::dbNet_destroy $tied
            }
        }
        if {$pattern eq [lindex $plan 0] && [llength $partitions]} {
            set previous [through_partition $block [lindex $partitions $chain] $partition_chains $previous \
                [lindex $segment end] $chain]
        }
        $scan_out connect $previous
        utl::info FLW 733 "chain $chain on $pattern: [llength $segment] flops"
        incr chain
    }
}
close $report
# The tree stage reorders the chains from this copy.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_stitched.txt

# The new buffers and latches join the supplies.
global_connect
