# SLICES
# Two rows of four slices about a horizontal spine. Column n holds slice n
# (upper row, R0) and slice n+4 (lower row, MX), the two that the RTL's
# column n serves, so that every slice's south-edge pins face the spine
# right beside its own column logic. Slice origins sit on a 0.432 um grid in x (sites and
# M5 tracks) and a 2.16 um grid in y (rows and M4 tracks).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pws_slice"} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    utl::error FLW 761 "expected eight slices, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set side [expr {double([$master getWidth]) / $micron}]

set x_grid 0.432
set y_grid 2.16
set channel_limit 12.0
set spine $::env(ENGINE_SPINE)

# Columns: the channel is the largest one under the limit on the grid.
set step [expr {floor(($side + $channel_limit) / $x_grid) * $x_grid}]
set row_width [expr {3 * $step + $side}]
set west_x [expr {round(($die_width - $row_width) / 2.0 / $x_grid) * $x_grid}]

# Rows: the spine is centred and at least this tall.
set lower_y [expr {floor(($die_height - $spine) / 2.0 / $y_grid) * $y_grid - $side}]
set lower_y [expr {floor($lower_y / $y_grid) * $y_grid}]
set upper_y [expr {ceil(($lower_y + $side + $spine) / $y_grid) * $y_grid}]
utl::info FLW 762 "slice $side um, channel [format %.3f [expr {$step - $side}]] um, spine [format %.2f [expr {$upper_y - $lower_y - $side}]] um, end strips [format %.2f $west_x] and [format %.2f [expr {$die_width - $west_x - $row_width}]] um"

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west_x + $column * $step}]
    set upper [lindex $slices [lsearch -exact $slices "u_slice_$column"]]
    set lower [lindex $slices [lsearch -exact $slices "u_slice_[expr {$column + 4}]"]]
    place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
    [$block findInst $upper] setPlacementStatus FIRM
    [$block findInst $lower] setPlacementStatus FIRM
}

source $::env(FLOW_SCRIPTS_DIR)/engine_regions.tcl
