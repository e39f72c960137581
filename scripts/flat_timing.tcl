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

# Rising-edge arrival at the clock pin of every flop and latch, in ps, by
# clock and by owner (the top or a slice instance). Clock gates are left
# out, and memories are listed apart from the registers.
proc clock_arrivals {slices} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set name [get_full_name $cell]
        set owner top
        foreach slice $slices {
            if {[string first $slice/ $name] == 0} { set owner $slice; break }
        }
        set kind [expr {[string match fakeram* $ref] ? "memories" : "registers"}]
        foreach clock [get_property $pin clocks] {
            dict lappend groups [list [get_name $clock] $owner $kind] [expr {[$path arrival] * 1e12}]
        }
    }
    return $groups
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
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
    puts "FLAT ERROR: [shown $message]"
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

# CLOCK ARRIVAL
# A tree's arrival is the median over its registers. Every slice's
# registers must arrive within the limit of the top's core_clk registers,
# and the top's axi_clk registers within it too, so that paths between
# them and crossings between the clocks see no more skew than that.
set arrival_limit [input FLAT_ARRIVAL_LIMIT 15]
set arrivals [clock_arrivals $slices]
lappend lines "clock arrival at register clock pins (ps)"
lappend lines [format "%-9s %-10s %-9s %7s %7s %7s %7s" clock owner kind count min median max]
foreach key [lsort -dictionary [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $key]]
    lappend lines [format "%-9s %-10s %-9s %7d %7.1f %7.1f %7.1f" {*}$key [llength $values] \
        [lindex $values 0] [median $values] [lindex $values end]]
}
# Each slice's clock driver, the top's cell that drives the slice's clock
# input, and the insertion of the slice's registers beyond its output,
# which the top's tree builder is given (CTS_BLOCK_CLOCK in the top's
# configuration).
lappend lines "slice clock drivers (ps)"
lappend lines [format "%-10s %9s %9s %9s" placement driver median beyond]
foreach slice $slices {
    set at ""
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $slice/clk]] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[string first $slice/ [get_full_name $driver]] == 0} continue
            if {[get_property [get_cells -of_objects $driver] is_hierarchical]} continue
            set path [sta::vertex_worst_arrival_path_rf [lindex [$driver vertices] 0] rise max]
            if {$path ne "NULL"} { set at [expr {[$path arrival] * 1e12}] }
        }
    }
    if {$at eq "" || ![dict exists $arrivals [list core_clk $slice registers]]} {
        lappend lines [format "%-10s %9s %9s %9s" $slice - - -]
        continue
    }
    set middle [median [dict get $arrivals [list core_clk $slice registers]]]
    lappend lines [format "%-10s %9.1f %9.1f %9.1f" $slice $at $middle [expr {$middle - $at}]]
}
set arrival_misses {}
set arrival_worst ""
if {![dict exists $arrivals {core_clk top registers}]} {
    lappend arrival_misses "no core_clk register at the top"
} else {
    set reference [median [dict get $arrivals {core_clk top registers}]]
    set compared [lmap slice $slices { list core_clk $slice registers }]
    if {$mode eq "func"} { lappend compared {axi_clk top registers} }
    foreach key $compared {
        if {![dict exists $arrivals $key]} {
            lappend arrival_misses "no [lindex $key 0] register in [lindex $key 1]"
            continue
        }
        set offset [expr {[median [dict get $arrivals $key]] - $reference}]
        if {$arrival_worst eq "" || abs($offset) > abs($arrival_worst)} { set arrival_worst $offset }
        if {abs($offset) > $arrival_limit} {
            lappend arrival_misses "[lindex $key 0] in [lindex $key 1] [format %+.1f $offset] ps"
        }
    }
}
if {$arrival_worst ne ""} { set arrival_worst [format %+.1f $arrival_worst] } else { set arrival_worst - }
lappend lines "largest offset from the top's core_clk registers: $arrival_worst ps (limit $arrival_limit ps)"
lappend lines ""

set failed {}
if {$setup_wns < 0} { lappend failed "setup [ps $setup_wns] ps" }
if {$hold_wns < 0} { lappend failed "hold [ps $hold_wns] ps" }
if {[llength $arrival_misses]} { lappend failed "clock arrival: [join $arrival_misses {, }]" }
if {[llength $failed]} {
    lappend lines "FLAT FAIL $mode $corner: [join $failed {, }]"
} else {
    lappend lines "FLAT PASS $mode $corner"
}

write_report $lines $report
exit [expr {[llength $failed] ? 1 : 0}]
