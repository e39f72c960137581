# A check that cannot run exits with 2, a miss with 1.
proc fail_run {message} {
    puts "CHECK ERROR: $message"
    exit 2
}
foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
}
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
    if {![file readable $file]} { fail_run "cannot read $file" }
}

set failures 0
proc verdict {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} { incr ::failures }
}
proc first_lines {text count} {
    return [join [lrange [split [string trim $text] \n] 0 [expr {$count - 1}]] " | "]
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] {not found|does nothing|matches nothing|STA-0(36[0-9]|47[0-9])}]
verdict sdc_objects [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] constraints that match nothing[expr {[llength $unmatched] ? ": [join [lrange $unmatched 0 4] { | }]" : ""}]"

with_output_to_variable setup_messages { check_setup -verbose }
set problems [lsearch -all -inline -regexp [split $setup_messages \n] {^Warning}]
verdict constrained [expr {[llength $problems] == 0}] \
    "[expr {[llength $problems] ? [join $problems { | }] : "every endpoint constrained, every register clocked"}]"

# MEMORIES
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend illegal "$name off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros [expr {[llength $illegal] == 0 && [llength $macros] > 0}] \
    "[llength $macros] memories[expr {[llength $illegal] ? ": [join [lrange $illegal 0 4] {, }]" : " placed, inside the core, apart and on the grid"}]"

# SUPPLIES
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
    "[llength $open_pins] unconnected supply pins[expr {[llength $open_pins] ? ": [join [lrange $open_pins 0 4] {, }]" : ""}]"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict grid_$net_name 0 "no $net_name net"
        continue
    }
    set ok [expr {![catch {check_power_grid -net $net_name} message]}]
    verdict grid_$net_name $ok [expr {$ok ? "every shape of $net_name connected, [llength [$net getBTerms]] pins" : [first_lines $message 2]}]
}

puts "[expr {$failures ? "CI CHECK FAILED" : "CI CHECK PASSED"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
