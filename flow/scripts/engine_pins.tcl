# PINS BY EDGE
# Update ports on the west edge, host-side ports on the east edge, AXI,
# clocks, resets and test ports on the north edge. West and east groups are
# centred on the spine; the north group is centred on the middle channel,
# which leads down to the spine's centre.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

set edges {
    west  M4 0.48  {{upd0_*} {upd1_*}}
    east  M4 0.384 {{arm_*} {ntf_*} {snp_*} {rfq_*} {rfd_*}}
    north M5 0.096 {{s_axi_*} {clk axi_aclk rst_n axi_aresetn} {scan_en test_mode scan_in* scan_out*}}
}
# Track origin and pitch of the pin layers.
set tracks {M4 {0.012 0.048} M5 {0.012 0.048}}

set placed {}
foreach {edge layer pitch groups} $edges {
    set ordered {}
    foreach group $groups {
        foreach pattern $group {
            set names {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $placed} {
                    lappend names $name
                    lappend placed $name
                }
            }
            lappend ordered {*}[lsort -dictionary $names]
        }
    }
    lassign [dict get $tracks $layer] origin track
    set span [expr {$pitch * ([llength $ordered] - 1)}]
    set centre [expr {$edge eq "north" ? $width / 2.0 : $height / 2.0}]
    set index 0
    foreach name $ordered {
        set along [expr {$centre - $span / 2.0 + $index * $pitch}]
        set along [expr {$origin + round(($along - $origin) / $track) * $track}]
        switch $edge {
            west  { set location [list 0.1 $along] }
            east  { set location [list [expr {$width - 0.1}] $along] }
            north { set location [list $along [expr {$height - 0.1}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    utl::info FLW 751 "$edge edge: [llength $ordered] pins over [format %.1f $span] um on $layer"
}

set total 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr total }
}
if {[llength $placed] != $total} {
    utl::error FLW 752 "pin groups take [llength $placed] of $total ports"
}
