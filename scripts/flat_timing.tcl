source [file join [file dirname [info script]] read_engine.tcl]

proc ps {value} {
    if {$value eq ""} { return "-" }
    format %.1f $value
}

# Worst slack over the paths that the options select, or "" when none does.
proc worst {delay args} {
    set least ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    return $least
}

# Worst slack of the paths between two cells of one slice that never
# leave it. A path out through a slice pin and back in through another
# also starts and ends inside, so each path's pins are looked at, and the
# search stops at the first path that stays inside. Where the handshakes
# through the top hold every path of the first search, a wider one follows.
proc worst_inside {delay slice members} {
    foreach {groups endpoints} {500 4 20000 50} {
        set paths [find_timing_paths -path_delay $delay -from $members -to $members \
            -group_path_count $groups -endpoint_path_count $endpoints -sort_by_slack]
        foreach path $paths {
            set inside 1
            foreach point [get_property $path points] {
                if {[string first $slice/ [get_full_name [$point pin]]] != 0} { set inside 0; break }
            }
            if {$inside} { return [get_property $path slack] }
        }
    }
    return ""
}

proc worst_path {delay} {
    set found ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
    }
    if {$found eq ""} { return "none" }
    return "[get_full_name [get_property $found startpoint]] to [get_full_name [get_property $found endpoint]]"
}

if {[catch {
    set mode [input CHECK_MODE]
    set corner [input FLAT_CORNER]
    set report [input FLAT_REPORT]
    set origin [input CHECK_ORIGIN "final netlists and extracted parasitics"]
    set top_def ""
    if {[info exists ::env(FLAT_TOP_DEF)] && $::env(FLAT_TOP_DEF) ne ""} { set top_def [need $::env(FLAT_TOP_DEF)] }
    set slices [read_engine]
} message]} {
    puts "FLAT ERROR: $message"
    exit 2
}

# ORIENTATION
# Taken from the top's DEF where one is given.
set orient [dict create]
if {$top_def ne ""} {
    set file [open $top_def]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+pws_slice\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*\S+\s+\S+\s*\)\s+(\S+)} $line -> name side]} {
            dict set orient $name $side
        }
        if {[string match "END COMPONENTS*" $line]} break
    }
    close $file
}

# WHOLE DESIGN
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

set lines {}
lappend lines "FLAT TIMING pws_engine, mode $mode, corner $corner, clocks [input CHECK_CLOCKS propagated]"
lappend lines "inputs: $origin"
lappend lines {*}$::engine_inputs
lappend lines "drivers without parasitics: $::engine_annotation"
lappend lines ""
lappend lines [format "%-14s %10s %10s" "" "WNS ps" "TNS ps"]
lappend lines [format "%-14s %10s %10s" setup [ps $setup_wns] [ps $setup_tns]]
lappend lines [format "%-14s %10s %10s" hold [ps $hold_wns] [ps $hold_tns]]
lappend lines "worst setup: [worst_path max]"
lappend lines "worst hold:  [worst_path min]"
lappend lines ""

# PLACEMENTS
# Into a slice means through one of its input pins, out of it through an
# output pin, and inside it from one of its cells to another without
# leaving it.
lappend lines "slack by placement (ps)"
lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s %9s" placement orient \
    "setup in" "out" "inside" "hold in" "out" "inside"]
foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set members [get_cells $slice/*]
    set row [list $slice [expr {[dict exists $orient $slice] ? [dict get $orient $slice] : "-"}]]
    foreach delay {max min} {
        lappend row [ps [worst $delay -through $inputs]]
        lappend row [ps [worst $delay -through $outputs]]
        lappend row [ps [worst_inside $delay $slice $members]]
    }
    lappend lines [format "%-10s %-6s %9s %9s %9s %9s %9s %9s" {*}$row]
}
if {[lsearch -regexp $lines {^u_\S+ .* -( |$)}] >= 0} {
    lappend lines "(a dash: no timed path of that kind)"
}
lappend lines ""

set failed {}
if {$setup_wns < 0} { lappend failed "setup [ps $setup_wns] ps" }
if {$hold_wns < 0} { lappend failed "hold [ps $hold_wns] ps" }
if {[llength $failed]} {
    lappend lines "FLAT FAIL $mode $corner: [join $failed {, }]"
} else {
    lappend lines "FLAT PASS $mode $corner"
}

set text [join $lines \n]
puts $text
file mkdir [file dirname $report]
set file [open $report w]
puts $file $text
close $file
exit [expr {[llength $failed] ? 1 : 0}]
