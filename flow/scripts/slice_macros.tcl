# MEMORY COLUMNS
# Four columns of one data memory over one tag memory, flush with the north
# core edge, two columns at each side. Memory pins lie on the west edge of
# the master, so the west columns are mirrored (MY) and every column's pins
# face the centre. A 12 um channel between the two columns of a side takes
# the outer column's pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_right  [expr {double([$core xMax]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]
set site 0.054
set channel 12.0

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set tags [instances_of $block fakeram_256x64]
set datas [instances_of $block fakeram_256x128]
if {[llength $tags] != 4 || [llength $datas] != 4} {
    utl::error FLW 711 "expected four tag and four data memories, found [llength $tags] and [llength $datas]"
}

set tag_height [expr {double([[[$block findInst [lindex $tags 0]] getMaster] getHeight]) / $micron}]
set data_height [expr {double([[[$block findInst [lindex $datas 0]] getMaster] getHeight]) / $micron}]
set width [expr {double([[[$block findInst [lindex $tags 0]] getMaster] getWidth]) / $micron}]

# Bottoms on a multiple of 0.048 um put the pins on M4 tracks. Abutted, the
# last M4 pins of the tag memory and the first of the data memory break the
# spacing rule, so two tracks are left between them.
set gap 0.096
set data_y [expr {floor(($core_top - $data_height) / 0.048) * 0.048}]
set tag_y [expr {floor(($data_y - $gap - $tag_height) / 0.048) * 0.048}]

proc on_site {x left site} {
    return [expr {$left + round(($x - $left) / $site) * $site}]
}
set west_outer $core_left
set west_inner [on_site [expr {$west_outer + $width + $channel}] $core_left $site]
set east_outer [on_site [expr {$core_right - $width}] $core_left $site]
if {$east_outer + $width > $core_right} {
    set east_outer [expr {$east_outer - $site}]
}
set east_inner [on_site [expr {$east_outer - $channel - $width}] $core_left $site]

set columns [list \
    [list $west_outer MY] [list $west_inner MY] \
    [list $east_inner R0] [list $east_outer R0]]

foreach column $columns tag $tags data $datas {
    lassign $column x orientation
    place_macro -macro_name $tag -location [list $x $tag_y] -orientation $orientation -exact
    place_macro -macro_name $data -location [list $x $data_y] -orientation $orientation -exact
    utl::info FLW 712 "column at x = [format %.3f $x] um ($orientation): $tag, $data"
}
foreach name [concat $tags $datas] {
    [$block findInst $name] setPlacementStatus FIRM
}
