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

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? $core_right - $x : $x}]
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
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $groups $pattern]]] { lindex $entry 2 }]
    set flop_count [llength $ordered]
    if {$flop_count < $count} {
        utl::error FLW 735 "$flop_count scan flops on clock $pattern for $count chains"
    }

    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $flop_count / $count}]
        set last [expr {($part + 1) * $flop_count / $count - 1}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 732 "no scan_in\[$chain\] or scan_out\[$chain\] port"
        }
        set previous [net_of $block $scan_in "scan_in\[$chain\]"]

        foreach inst [lrange $ordered $first $last] {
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
        $scan_out connect $previous
        utl::info FLW 733 "chain $chain on $pattern: [expr {$last - $first + 1}] flops"
        incr chain
    }
}
close $report
