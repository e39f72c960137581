# INPUTS
proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

source [file join [file dirname [info script]] shown_paths.tcl]

proc need {path} {
    if {![file readable $path]} { error "missing input $path" }
    return $path
}

# The engine flat, with every slice below its instance. A fault of the
# inputs is a Tcl error, which the caller turns into its own exit status.
proc read_engine {} {
    set top_netlist [need [input CHECK_TOP_NETLIST]]
    set slice_netlist [need [input CHECK_SLICE_NETLIST]]
    set top_spef [need [input CHECK_TOP_SPEF]]
    set slice_spef [need [input CHECK_SLICE_SPEF]]
    set sdc [need [input CHECK_SDC]]
    set libs [lmap lib [input CHECK_LIBS] { need $lib }]
    set mode [input CHECK_MODE func]
    set clocks [input CHECK_CLOCKS propagated]

    # LIBRARIES AND NETLISTS
    foreach lib $libs { read_liberty $lib }
    read_verilog $top_netlist
    read_verilog $slice_netlist
    link_design pws_engine

    # A module that is neither in the netlists nor in a library becomes an
    # empty box, and the timer goes round it with a warning only.
    set slices {}
    set leaves 0
    set unlinked {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            if {[get_property $cell ref_name] eq "pws_slice"} { lappend slices [get_full_name $cell] }
            continue
        }
        incr leaves
        if {[get_property $cell liberty_cell] eq "NULL"} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $unlinked]} {
        error "[llength $unlinked] instances are not linked to a library cell, first [join [lrange $unlinked 0 4] {, }]"
    }
    set slices [lsort -dictionary $slices]
    if {![llength $slices]} { error "no instance of pws_slice under pws_engine" }

    # PARASITICS
    # The top's file holds its own nets up to the slice pins. Each slice's
    # file is read once for every placement, below its instance.
    read_spef $top_spef
    foreach slice $slices { read_spef -path $slice $slice_spef }

    # CONSTRAINTS
    set ::SIGNOFF_MODE $mode
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    source $sdc
    if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

    # The top's SDC never sees the memories inside the slices, which have a
    # typical view only, so their 10% derates on delays and on setup and
    # hold checks are set here as the slice's SDC sets them.
    set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
    if {[llength $memories]} {
        set_timing_derate -early 0.90 -cell_delay $memories
        set_timing_derate -late 1.10 -cell_delay $memories
        set_timing_derate -late 1.10 -cell_check $memories
        set_timing_derate -early 1.10 -cell_check $memories
    }

    # The SDC sets the port loads after the top's parasitics were read, and
    # the timer takes them up only when the file is read again.
    read_spef $top_spef

    # ANNOTATION
    # Unloaded pins and tie cells stay bare, well under a percent of a
    # level. A file that was not read, or was read under the wrong instance,
    # leaves most of its level bare.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare [dict create top 0]
    set cells [dict create top $leaves]
    foreach slice $slices {
        dict set bare $slice 0
        dict set cells $slice [llength [get_cells $slice/*]]
        dict incr cells top [expr {-[dict get $cells $slice]}]
    }
    set listing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^Found \d+ unannotated} $name]} { set listing 1; continue }
        if {[regexp {^Found } $name]} { set listing 0; continue }
        if {!$listing || $name eq ""} continue
        set scope top
        foreach slice $slices {
            if {[string first $slice/ $name] == 0} { set scope $slice; break }
        }
        dict incr bare $scope
    }
    dict for {scope count} $bare {
        set total [dict get $cells $scope]
        if {$total == 0 || $count > 0.02 * $total} {
            error "no parasitics on $count drivers in $scope, which has $total cells: a SPEF was not read or does not match its netlist"
        }
    }

    set ::engine_inputs [list "  top    $top_netlist" "         $top_spef" "  slice  $slice_netlist" "         $slice_spef"]
    set slice_bare [lsort -unique [lmap slice $slices { list [dict get $bare $slice] [dict get $cells $slice] }]]
    if {[llength $slice_bare] == 1} {
        set slice_bare "[lindex $slice_bare 0 0] of [lindex $slice_bare 0 1] cells in each slice"
    } else {
        set slice_bare [join [lmap slice $slices { string cat "[dict get $bare $slice] of [dict get $cells $slice] in $slice" }] ", "]
    }
    set ::engine_annotation "[dict get $bare top] of [dict get $cells top] cells at the top, $slice_bare"
    return $slices
}

# REPORTS
# The head of a power report: the inputs and both workload windows.
proc power_head {title origin figures power} {
    set lines [list $title "inputs: $origin" {*}$::engine_inputs "drivers without parasitics: $::engine_annotation"]
    foreach window {load idle} {
        set start [expr {[dict exists $figures ${window}_start_ns] ? [dict get $figures ${window}_start_ns] : "?"}]
        set end [expr {[dict exists $figures ${window}_end_ns] ? [dict get $figures ${window}_end_ns] : "?"}]
        lappend lines "$window window: $start to $end ns of the workload, pins with activity [dict get $power $window pins]"
    }
    return $lines
}

# A report on standard output and in its file.
proc write_report {lines report} {
    set text [shown [join $lines \n]]
    puts $text
    file mkdir [file dirname $report]
    set file [open $report w]
    puts $file $text
    close $file
}
