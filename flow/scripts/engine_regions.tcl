# SPINE REGIONS
# Each column's logic is held in the spine between its two slices during
# global placement, the control registers at the spine's centre, and the
# port logic in the end strips. Left free, the placer pulled column 3's
# queues 150 um west towards the update ports, and every column's queue
# outputs crossed the middle of the spine on their way back to the slice
# pins (run engine-15).
#
# A region keeps every other cell out, so the unnamed gates of a module join
# its group too: a gate goes with the registers that it feeds, or else with
# those that feed it, when these all lie in one group. Gates shared between
# groups are left free and find room in lanes between the regions. The
# regions are released after global placement, so that the repair buffers
# and legalization are not bound by them.
set spine_bottom [expr {$lower_y + $side}]
set spine_top $upper_y
set middle [expr {$die_width / 2.0}]
set centre_half 27.0
set lane 4.0
set strip_reach 40.0
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set east_x [expr {$west_x + $row_width}]

# Boxes and the registers that name each group
set regions {}
for {set column 0} {$column < 4} {incr column} {
    set left [expr {$west_x + $column * $step}]
    set right [expr {$left + $side}]
    if {$column == 1} { set right [expr {$middle - $centre_half - $lane}] }
    if {$column == 2} { set left [expr {$middle + $centre_half + $lane}] }
    lappend regions [list column_$column $left $right $spine_bottom $spine_top [list "u_column_$column.*"]]
}
lappend regions [list control [expr {$middle - $centre_half}] [expr {$middle + $centre_half}] $spine_bottom $spine_top \
    {u_csr.* u_axi.* u_clkrst.*}]
lappend regions [list west_strip $core_left [expr {$west_x - $lane}] [expr {$spine_bottom - $strip_reach}] \
    [expr {$spine_top + $strip_reach}] {u_update_dist.*}]
lappend regions [list east_strip [expr {$east_x + $lane}] $core_right [expr {$spine_bottom - $strip_reach}] \
    [expr {$spine_top + $strip_reach}] {u_host_if.*}]

# Named cells
array unset ::region_of
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set inst_name [$inst getName]
    foreach region $regions {
        foreach pattern [lindex $region 5] {
            if {[string match $pattern $inst_name]} {
                set ::region_of($inst_name) [lindex $region 0]
                break
            }
        }
        if {[info exists ::region_of($inst_name)]} break
    }
}

# Unnamed gates, by the registers that they feed and then by those that feed them
proc region_cone_walk {direction} {
    set block [ord::get_db_block]
    array set labels {}
    foreach name [array names ::region_of] {
        set inst [$block findInst $name]
        set start_region $::region_of($name)
        set queue [list $inst]
        while {[llength $queue] > 0} {
            set next {}
            foreach current $queue {
                foreach iterm [$current getITerms] {
                    if {$direction eq "back" && ![$iterm isInputSignal]} continue
                    if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    set sig [$net getSigType]
                    if {$sig eq "CLOCK" || $sig eq "POWER" || $sig eq "GROUND"} continue
                    foreach other [$net getITerms] {
                        if {$direction eq "back" && ![$other isOutputSignal]} continue
                        if {$direction eq "forward" && ![$other isInputSignal]} continue
                        set cell [$other getInst]
                        set master [$cell getMaster]
                        if {[$master isBlock] || [$master isSequential]} continue
                        set cell_name [$cell getName]
                        if {[info exists ::region_of($cell_name)]} continue
                        if {[info exists labels($cell_name)] && [lsearch -exact $labels($cell_name) $start_region] >= 0} continue
                        lappend labels($cell_name) $start_region
                        lappend next $cell
                    }
                }
            }
            set queue $next
        }
    }
    return [array get labels]
}

array set fed_by [region_cone_walk forward]
array set feeding [region_cone_walk back]
set shared 0
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[info exists ::region_of($inst_name)]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match "*TAP*" [$master getName]]} continue
    set choice ""
    if {[info exists feeding($inst_name)]} {
        if {[llength [lsort -unique $feeding($inst_name)]] == 1} { set choice [lindex $feeding($inst_name) 0] }
    } elseif {[info exists fed_by($inst_name)]} {
        if {[llength [lsort -unique $fed_by($inst_name)]] == 1} { set choice [lindex $fed_by($inst_name) 0] }
    }
    if {$choice eq ""} {
        incr shared
    } else {
        set ::region_of($inst_name) $choice
    }
}

# Regions and groups
foreach region $regions {
    lassign $region name left right bottom top
    set box [odb::dbRegion_create $block $name]
    $box setRegionType INCLUSIVE
    odb::dbBox_create $box [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]
    set group($name) [odb::dbGroup_create $box $name]
    set count($name) 0
}
foreach inst_name [array names ::region_of] {
    set name $::region_of($inst_name)
    $group($name) addInst [$block findInst $inst_name]
    incr count($name)
}
foreach region $regions {
    lassign $region name left right bottom top
    utl::info FLW 764 "region $name ([format %.1f $left] to [format %.1f $right] um by [format %.1f $bottom] to [format %.1f $top] um): $count($name) cells"
}
utl::info FLW 765 "$shared gates shared between regions left free"
