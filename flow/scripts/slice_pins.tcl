# SOUTH EDGE PINS
# Every port sits on the south edge, which faces the spine at the top. Groups
# run west to east in the order below, with the clock in the middle of the
# edge, so that the tree starts at the centre.
set block [ord::get_db_block]
set groups {
    {req_*}
    {snp_*}
    {rst_n scan_en test_mode scan_in* scan_out* clk cfg_* stat_* idle}
    {rfd_*}
    {rfq_*}
    {ntf_*}
}
set pitch 0.24
set layer M5

set ordered {}
foreach group $groups {
    foreach pattern $group {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name] && $name ni $ordered} {
                lappend names $name
            }
        }
        lappend ordered {*}[lsort -dictionary $names]
    }
}

set total 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr total }
}
if {[llength $ordered] != $total} {
    utl::error FLW 701 "pin groups take [llength $ordered] of $total ports"
}

# M5 tracks start at 0.012 um with a pitch of 0.048 um.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set span [expr {$pitch * ([llength $ordered] - 1)}]
set start [expr {($width - $span) / 2.0}]
set index 0
foreach name $ordered {
    set x [expr {$start + $index * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.1] -force_to_die_boundary
    incr index
}
utl::info FLW 702 "placed [llength $ordered] pins on the south edge from x = [format %.2f $start] um over [format %.1f $span] um"
