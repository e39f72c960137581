# Helpers of the ECO scripts: queries that stop on a missing object, cells
# placed in the free sites that fillers hold, and the record of the edit.

proc eco_error {message} {
    puts "ECO ERROR: $message"
    error "ECO ERROR: $message"
}

# REGISTERS AND NETS BY NAME
# A register is named as in the RTL, before the synthesis suffix ($_DFF...).
proc eco_index_registers {} {
    global eco_registers
    array unset eco_registers
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set base [lindex [split $name "\$"] 0]
        if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            set eco_registers($base) $inst
        }
    }
}

proc eco_register {name} {
    global eco_registers
    if {![info exists eco_registers($name)]} {
        eco_error "no register $name in the start database"
    }
    return $eco_registers($name)
}

proc eco_register_net {name pin} {
    set iterm [[eco_register $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_error "register $name has no net on $pin"
    }
    return [[$iterm getNet] getName]
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        eco_error "no net $name in the start database"
    }
    return $net
}

# NEW CELLS
# Each new cell takes a run of filler cells near the point given and is
# placed where they stood, in the row's orientation, so that no other cell
# moves. Leftover gaps are filled again at the end.
proc eco_index_rows {} {
    global eco_rows eco_site_width eco_row_orient
    array unset eco_rows
    array unset eco_row_orient
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        set eco_rows($y) {}
        set eco_row_orient($y) [$row getOrient]
        set eco_site_width [[$row getSite] getWidth]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        if {![info exists eco_rows($y)] || [$box getDY] > 300} {
            continue
        }
        lappend eco_rows($y) [list [$box xMin] [$box xMax] [$inst getName] [string match FILLER_* [$inst getName]]]
    }
    foreach y [array names eco_rows] {
        set eco_rows($y) [lsort -integer -index 0 $eco_rows($y)]
    }
}

# A run of abutting fillers from index first that spans width, as the index
# of its last filler, or -1.
proc eco_filler_run {entries first width} {
    set entry [lindex $entries $first]
    if {![lindex $entry 3]} {
        return -1
    }
    set start [lindex $entry 0]
    set end [lindex $entry 1]
    set last $first
    set count [llength $entries]
    while {$end - $start < $width && $last + 1 < $count} {
        set next [lindex $entries [expr {$last + 1}]]
        if {![lindex $next 3] || [lindex $next 0] != $end} {
            return -1
        }
        incr last
        set end [lindex $next 1]
    }
    return [expr {$end - $start >= $width ? $last : -1}]
}

proc eco_place {inst x y} {
    global eco_rows eco_row_orient eco_placed eco_removed_fillers
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    set rows {}
    foreach row_y [array names eco_rows] {
        lappend rows [list [expr {abs($row_y - $y)}] $row_y]
    }
    foreach pair [lsort -integer -index 0 $rows] {
        lassign $pair dy row_y
        if {$dy >= $best_cost} {
            break
        }
        set entries $eco_rows($row_y)
        set count [llength $entries]
        # first entry that starts at or after x
        set low 0
        set high $count
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex [lindex $entries $middle] 0] < $x} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        for {set index $low} {$index < $count} {incr index} {
            set start [lindex [lindex $entries $index] 0]
            set cost [expr {$dy + $start - $x}]
            if {$cost >= $best_cost} {
                break
            }
            set last [eco_filler_run $entries $index $width]
            if {$last >= 0} {
                set best [list $row_y $index $last $start]
                set best_cost $cost
                break
            }
        }
        for {set index [expr {$low - 1}]} {$index >= 0} {incr index -1} {
            set start [lindex [lindex $entries $index] 0]
            set cost [expr {$dy + $x - $start}]
            if {$cost >= $best_cost} {
                break
            }
            set last [eco_filler_run $entries $index $width]
            if {$last >= 0} {
                set best [list $row_y $index $last $start]
                set best_cost $cost
                break
            }
        }
    }
    if {$best eq {}} {
        eco_error "no free sites for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    lassign $best row_y first last start
    set entries $eco_rows($row_y)
    for {set index $first} {$index <= $last} {incr index} {
        set filler [$block findInst [lindex [lindex $entries $index] 2]]
        odb::dbInst_destroy $filler
        incr eco_removed_fillers
    }
    $inst setOrient $eco_row_orient($row_y)
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    set eco_rows($row_y) [lreplace $entries $first $last [list $start [expr {$start + $width}] [$inst getName] 0]]
    lappend eco_placed [$inst getName]
}

# The centre of the pins on the nets given, in database units.
proc eco_centre {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach name $nets {
        set net [eco_net $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        eco_error "no placed pins on $nets"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The centre of the registers given, in database units.
proc eco_register_centre {names} {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        set box [[eco_register $name] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# A new cell with its pins joined to the nets given ({pin net} pairs); the
# output net is made here unless it exists. A gate is named after its output
# net with the prefix eco_g_ in place of eco_, because netlist readers
# refuse a cell and a net of one name.
proc eco_cell {name master connections} {
    global eco_new_nets eco_touched_nets
    set block [ord::get_db_block]
    if {[string match eco_* $name]} {
        set name eco_g_[string range $name 4 end]
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        eco_error "no cell $master in the libraries"
    }
    set inst [odb::dbInst_create $block $db_master $name]
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend eco_new_nets $net_name
        } else {
            lappend eco_touched_nets $net_name
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_error "cell $master has no pin $pin"
        }
        $iterm connect $net
    }
    return $inst
}

# Moves every load pin of one net to another.
proc eco_move_loads {from to} {
    global eco_touched_nets eco_new_nets
    set source [eco_net $from]
    set target [[ord::get_db_block] findNet $to]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create [ord::get_db_block] $to]
        lappend eco_new_nets $to
    }
    set moved 0
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    if {$moved == 0} {
        eco_error "net $from has no loads to move"
    }
    global eco_cut_nets
    lappend eco_touched_nets $from $to
    lappend eco_cut_nets $from
    return $moved
}

# ROUTING
# Nets that lost a pin lose their wires and are routed again. Nets that only
# gained a load keep theirs, and the router adds the branch, so that the
# timing of their old loads moves little.
proc eco_route {} {
    global eco_new_nets eco_touched_nets eco_cut_nets
    set block [ord::get_db_block]
    foreach name $eco_cut_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [lsort -unique [concat $eco_new_nets $eco_touched_nets]]
}
