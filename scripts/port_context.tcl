source [file join [file dirname [info script]] read_engine.tcl]

# The outside delay of every slice port in the flat engine, as the slice's
# own constraints count it: from the mean clock arrival at that slice's
# registers. An input's figure is the arrival at the slice's port buffer.
# An output's figure is what the port buffer's required time leaves of the
# period, so that a budget at least that large covers the context. Setup
# figures are the latest arrival and hold figures the earliest.

if {[catch {
    set mode [input CHECK_MODE]
    set corner [input CONTEXT_CORNER]
    set report [input CONTEXT_REPORT]
    set slices [read_engine]
} message]} {
    puts "CONTEXT ERROR: $message"
    exit 2
}

# Times below are in ps. The timer's path objects give seconds.
set setup_uncertainty [input CONTEXT_SETUP_UNCERTAINTY 36]
set hold_uncertainty [input CONTEXT_HOLD_UNCERTAINTY 8]

# MEAN CLOCK ARRIVAL
# Rising-edge latency of every register and memory clock pin of a slice.
proc mean_arrival {slice delay} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet $slice/*/CLK] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
        if {$path eq "NULL"} continue
        set sum [expr {$sum + [$path arrival] * 1e12}]
        incr count
    }
    if {$count == 0} { error "no clocked register in $slice" }
    return [expr {$sum / $count}]
}

# Latest (max) or earliest (min) arrival at a leaf pin over both edges.
proc pin_arrival {pin delay} {
    set found ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $delay]
        if {$path eq "NULL"} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || ($delay eq "max" && $time > $found) || ($delay eq "min" && $time < $found)} {
            set found $time
        }
    }
    return $found
}

# Required time at a leaf pin on the worst path through it.
proc pin_required {pin delay} {
    set found ""
    foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            if {[$point pin] ne $pin} continue
            set required [expr {[$point required] * 1e12}]
            if {$found eq "" || ($delay eq "max" && $required < $found) || ($delay eq "min" && $required > $found)} {
                set found $required
            }
        }
    }
    return $found
}

set period [get_property [get_clocks core_clk] period]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set file [open $report w]
puts $file "# outside delay of each slice port in ps, mode $mode, corner $corner, [expr {$delay eq "max" ? "latest" : "earliest"}] arrival"
puts $file "# placement port direction outside_ps"
foreach slice $slices {
    set reference [mean_arrival $slice $delay]
    foreach hier [get_pins $slice/*] {
        set port [string range [get_full_name $hier] [string length $slice/] end]
        if {$port eq "clk"} continue
        set direction [get_property $hier direction]
        set leaves [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]]
        set figure ""
        if {$direction eq "input"} {
            # inside loads: the latest of them for setup, the earliest for hold
            foreach leaf $leaves {
                if {[string first $slice/ [get_full_name $leaf]] != 0 || [get_property $leaf direction] ne "input"} continue
                set time [pin_arrival $leaf $delay]
                if {$time eq ""} continue
                set outside [expr {$time - $reference}]
                if {$figure eq "" || ($delay eq "max" && $outside > $figure) || ($delay eq "min" && $outside < $figure)} {
                    set figure $outside
                }
            }
        } else {
            foreach leaf $leaves {
                if {[string first $slice/ [get_full_name $leaf]] != 0 || [get_property $leaf direction] ne "output"} continue
                set required [pin_required $leaf $delay]
                if {$required eq ""} continue
                if {$delay eq "max"} {
                    set outside [expr {$period + $reference - $setup_uncertainty - $required}]
                } else {
                    set outside [expr {$reference + $hold_uncertainty - $required}]
                }
                set figure $outside
            }
        }
        # A port that the netlist joins to an inside net by an assignment has
        # no leaf on the port's own net: the worst path through the pin
        # gives the first inside point of an input and the last of an output.
        if {$figure eq "" && ![llength [lmap leaf $leaves {
                expr {[string first $slice/ [get_full_name $leaf]] == 0 ? $leaf : [continue]}}]]} {
            set inside ""
            foreach path [find_timing_paths -through $hier -path_delay $delay -group_path_count 1 -sort_by_slack] {
                foreach point [get_property $path points] {
                    set is_inside [expr {[string first $slice/ [get_full_name [$point pin]]] == 0}]
                    if {$direction eq "input" && $is_inside} { set inside $point; break }
                    if {$direction ne "input" && $is_inside} { set inside $point }
                    if {$direction ne "input" && !$is_inside && $inside ne ""} break
                }
            }
            if {$inside ne "" && $direction eq "input"} {
                set figure [expr {[$inside arrival] * 1e12 - $reference}]
            } elseif {$inside ne "" && $delay eq "max"} {
                set figure [expr {$period + $reference - $setup_uncertainty - [$inside required] * 1e12}]
            } elseif {$inside ne ""} {
                set figure [expr {$reference + $hold_uncertainty - [$inside required] * 1e12}]
            }
        }
        if {$figure eq ""} {
            puts $file "$slice $port $direction -"
        } else {
            puts $file "$slice $port $direction [format %.1f $figure]"
        }
    }
}

# HANDSHAKE LOOPS
# A valid that leaves a slice and returns as its ready in the same cycle:
# the slice's launch part, the top's part between the two port buffers, the
# slice's capture part and the loop's slack, on the worst path.
if {$mode eq "func" && $delay eq "max"} {
    puts $file "# loop placement output input launch_ps top_ps capture_ps slack_ps"
    foreach slice $slices {
        set reference [mean_arrival $slice $delay]
        foreach {output input} {ntf_valid ntf_ready rfq_valid rfq_ready} {
            set driver [lindex [lmap leaf [get_pins -quiet -of_objects [get_nets $slice/$output]] {
                expr {[string first $slice/ [get_full_name $leaf]] == 0 && [get_property $leaf direction] eq "output" ? $leaf : [continue]}
            }] 0]
            set loads [lmap leaf [get_pins -quiet -of_objects [get_nets $slice/$input]] {
                expr {[string first $slice/ [get_full_name $leaf]] == 0 && [get_property $leaf direction] eq "input" ? $leaf : [continue]}
            }]
            set path [lindex [find_timing_paths -through $driver -through $loads -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                puts $file "loop $slice $output $input - - - -"
                continue
            }
            set leave ""
            set enter ""
            foreach point [get_property $path points] {
                if {[$point pin] eq $driver} { set leave [expr {[$point arrival] * 1e12}] }
                if {$enter eq "" && [lsearch -exact $loads [$point pin]] >= 0} { set enter [expr {[$point arrival] * 1e12}] }
            }
            set slack [get_property $path slack]
            set span [expr {$period - $setup_uncertainty}]
            set capture [expr {$span + $reference - $slack - $enter}]
            puts $file [format "loop %s %s %s %.1f %.1f %.1f %.1f" $slice $output $input \
                [expr {$leave - $reference}] [expr {$enter - $leave}] $capture $slack]
        }
    }
}
close $file
puts "CONTEXT DONE $mode $corner"
exit 0
