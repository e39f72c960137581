# A check that cannot run exits with 2, a miss with 1.
proc fail_run {message} {
    puts "CHECK ERROR: [shown $message]"
    exit 2
}

source [file join [file dirname [info script]] shown_paths.tcl]

foreach name {CHECK_DEF CHECK_LEFS CHECK_TARGETS CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_TARGETS) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} { fail_run "cannot read $file" }
}
source $::env(CHECK_TARGETS)
foreach key {utilization start_utilization aspect pin_edges macro_pins macro_north channel halo scan_chains top_layer supply_layer} {
    if {![info exists target($key)]} { fail_run "$::env(CHECK_TARGETS) sets no target($key)" }
}

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_run "no design in $::env(CHECK_DEF)" }
set micron [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} { return [format %.3f [expr {$value / $::micron}]] }

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} { fail_run "$::env(CHECK_CONFIG) sets no $key" }
}
verdict routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $target(top_layer)}] \
    "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target $target(top_layer)"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
lassign $target(aspect) ratio tolerance
set aspect [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - [$die yMin])}]
verdict outline [expr {abs($aspect / $ratio - 1) <= $tolerance}] \
    "die [um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um, width over height [format %.3f $aspect], target $ratio"

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$cell_area / (double($core_width) * $core_height)}]
lassign $target(utilization) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f [expr {100 * $utilization}]]% of the core, target [expr {100 * $low}] to [expr {100 * $high}]%"

# The synthesized netlist, with every cell and memory at its LEF footprint,
# as the floorplan sizes the core. It lies beside the placed DEF unless
# CHECK_NETLIST names it.
if {$target(start_utilization) eq ""} {
    puts "NOT CHECKED start_utilization: no target for this level"
} else {
    set netlist [file join [file dirname $::env(CHECK_DEF)] 1_2_yosys.v]
    if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} { set netlist $::env(CHECK_NETLIST) }
    if {![file readable $netlist]} { fail_run "cannot read $netlist" }

    set db [ord::get_db]
    set areas [dict create]
    set unknown {}
    set start_area [dict create cells 0.0 memories 0.0]
    set start_count [dict create cells 0 memories 0]
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> type]} continue
        if {$type in {module input output inout wire assign}} continue
        if {![dict exists $areas $type]} {
            set master [$db findMaster $type]
            if {$master eq "NULL"} {
                lappend unknown $type
                dict set areas $type ""
            } else {
                dict set areas $type [list [expr {double([$master getWidth]) * [$master getHeight]}] \
                    [expr {[$master isBlock] ? "memories" : "cells"}]]
            }
        }
        lassign [dict get $areas $type] area kind
        if {$area eq ""} continue
        dict set start_area $kind [expr {[dict get $start_area $kind] + $area}]
        dict incr start_count $kind
    }
    close $file
    if {[llength $unknown]} { fail_run "no LEF for [join [lrange $unknown 0 4] {, }] in $netlist" }
    if {[dict get $start_count cells] == 0} { fail_run "no cells in $netlist" }

    set core_um2 [expr {double($core_width) * $core_height / ($micron * $micron)}]
    set memory_um2 [expr {[dict get $start_area memories] / ($micron * $micron)}]
    set logic_um2 [expr {[dict get $start_area cells] / ($micron * $micron)}]
    set start [expr {($memory_um2 + $logic_um2) / $core_um2}]
    lassign $target(start_utilization) low high
    verdict start_utilization [expr {$start >= $low && $start <= $high}] \
        "[format %.1f [expr {100 * $start}]]% of the core at floorplan, [dict get $start_count memories] memories of [format %.0f $memory_um2] um2 and [dict get $start_count cells] cells of [format %.0f $logic_um2] um2 in [shown $netlist] over a core of [format %.0f $core_um2] um2, target [format %.1f [expr {100 * $low}]] to [format %.1f [expr {100 * $high}]]%"
}

# PIN EDGES
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $target(pin_edges) {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    set box [$bterm getBBox]
    set edges {}
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $wanted ni $edges} {
        lappend misplaced "$name ([join $edges /], wanted $wanted)"
    }
    incr pin_count
}
verdict pin_edges [expr {[llength $misplaced] == 0}] \
    "[expr {$pin_count - [llength $misplaced]}] of $pin_count signal pins on their edges[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

set high_pins {}
set top_routing [[[$block getTech] findLayer $target(top_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $target(supply_layer)} { lappend high_pins "[$bterm getName] on [$layer getName]" }
            } elseif {[$layer getRoutingLevel] > $top_routing} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
    "signal pins up to $target(top_layer), supply pins on $target(supply_layer)[expr {[llength $high_pins] ? ": [join [lrange $high_pins 0 4] {, }]" : ""}]"

# MEMORIES
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set facing {}
set outside {}
foreach macro $macros {
    set box [$macro getBBox]
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} { set pin_x [expr {$pin_x + $x}]; set pin_y [expr {$pin_y + $y}]; incr pins }
    }
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$pins} {
        set pin_x [expr {$pin_x / $pins}]
        set pin_y [expr {$pin_y / $pins}]
    } else {
        lassign [list $middle_x $middle_y] pin_x pin_y
    }
    # centre: pins towards the vertical centre line; spine: towards the horizontal one
    if {$target(macro_pins) eq "spine"} {
        set towards [expr {($middle_y < $centre_y) == ($pin_y > $middle_y)}]
    } else {
        set towards [expr {($middle_x < $centre_x) == ($pin_x > $middle_x)}]
    }
    if {!$towards} { lappend facing "[$macro getName] ([$macro getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
    if {$target(macro_north) ne "" && [$core yMax] - [$box yMax] > $target(macro_north) * $micron} {
        set stacked 0
        foreach other $macros {
            set above [$other getBBox]
            if {$other ne $macro && [$above yMin] >= [$box yMax] && [$above xMin] < [$box xMax] && [$above xMax] > [$box xMin]} { set stacked 1 }
        }
        if {!$stacked} { lappend outside "[$macro getName] not flush north" }
    }
}
verdict macro_orientation [expr {[llength $facing] == 0}] \
    "[expr {[llength $macros] - [llength $facing]}] of [llength $macros] macros with pins towards the $target(macro_pins)[expr {[llength $facing] ? ": [join $facing {, }]" : ""}]"
verdict macro_outline [expr {[llength $outside] == 0}] \
    "macros inside the core[expr {$target(macro_north) ne "" ? " and flush north" : ""}][expr {[llength $outside] ? ": [join $outside {, }]" : ""}]"

set overlaps {}
foreach macro $macros {
    foreach other $macros {
        if {$macro eq $other || [string compare [$macro getName] [$other getName]] > 0} continue
        set a [$macro getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$macro getName]/[$other getName]"
        }
    }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping macro pairs"

# CHANNELS AND KEEP-OUTS
# A gap under twice the channel target between two memories that share rows
# is a channel; it must match the target and hold no cell.
lassign $target(channel) channel tolerance
set channels {}
set bad_channels {}
foreach macro $macros {
    set a [$macro getBBox]
    foreach other $macros {
        set b [$other getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap <= 0 || $gap > 2 * $channel * $micron} continue
        if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} continue
        set low_y [expr {max([$a yMin], [$b yMin])}]
        set high_y [expr {min([$a yMax], [$b yMax])}]
        lappend channels [list [$a xMax] $low_y [$b xMin] $high_y]
        if {abs($gap / $micron - $channel) > $tolerance} {
            lappend bad_channels "[um $gap] um between [$macro getName] and [$other getName]"
        }
    }
}
verdict channel_width [expr {[llength $bad_channels] == 0}] \
    "[llength $channels] channel pieces of $channel um[expr {[llength $bad_channels] ? ": [join [lrange $bad_channels 0 3] {, }]" : ""}]"

set halo [expr {$target(halo) * $micron}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] \
                && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
    foreach piece $channels {
        lassign $piece x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend intruders "[$inst getName] in a channel"
        }
    }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $target(halo) um of a macro or in a channel[expr {[llength $intruders] ? ": [join [lrange $intruders 0 3] {, }]" : ""}]"

# SCAN CHAINS
set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match DFF* $name]} { lappend plain_flops [$inst getName] }
}
verdict scan_swap [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops left without scan"

# Buffers and inverters that repair put on a chain are followed through, and
# so are lockup latches and the chains of a hardened block (scan_in[n] on to
# its scan_out[n]).
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> part]} {
                set output [$inst findITerm "scan_out\[$part\]"]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set chain_lengths {}
set visited 0
set broken {}
for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        lappend broken "chain $chain has no connected scan_in or scan_out port"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set loads [chain_loads $net]
        set flops {}
        foreach load $loads {
            if {[string match *dbInst* $load]} { lappend flops $load }
        }
        if {[llength $flops] > 1} { lappend broken "chain $chain forks at [$net getName]"; break }
        if {[llength $flops] == 0} {
            if {$end ni $loads} { lappend broken "chain $chain stops at [$net getName]" }
            break
        }
        incr length
        if {$length > $scan_flops} { lappend broken "chain $chain loops"; break }
        set net [[lindex $flops 0] findITerm QN]
        set net [$net getNet]
        if {$net eq "NULL"} { lappend broken "chain $chain stops at [[lindex $flops 0] getName]"; break }
    }
    lappend chain_lengths $length
    incr visited $length
}
verdict scan_chains [expr {[llength $broken] == 0 && $visited == $scan_flops}] \
    "[llength $chain_lengths] chains of [join $chain_lengths {, }] flops for $scan_flops scan flops[expr {[llength $broken] ? ": [join $broken {, }]" : ""}]"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
