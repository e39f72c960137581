#!/usr/bin/env gatesyn

set project [file dirname [file dirname [file normalize [info script]]]]
lassign $argv level source reports threads clock_gate
if {$level ni {pws_engine pws_slice} || $source eq "" || $reports eq ""} {
    puts "usage: tools/module_cells.tcl pws_engine SLICE_VIEWS REPORT_DIR \[THREADS\]"
    puts "       tools/module_cells.tcl pws_slice SDC REPORT_DIR \[THREADS\] \[CLOCK_GATE_CELL\]"
    exit 2
}
if {$threads eq ""} { set threads 4 }
file mkdir $reports

# LIBRARIES
# As the flow reads them: the slow corner of every Vt, then the slice's own
# view for the top or the memories for the slice.
set kit $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        if {![string match *_FAKE.lib $lib]} { lappend libs $lib }
    }
}
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} { lappend lefs $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
if {$level eq "pws_engine"} {
    lappend libs $source/pws_slice_slow.lib
    lappend lefs $source/pws_slice.lef
    set sdc $project/constraints/pws_engine.sdc
} else {
    foreach memory {fakeram_256x64 fakeram_256x128} {
        lappend libs $kit/lib/NLDM/$memory.lib
        lappend lefs $kit/lef/$memory.lef
    }
    set sdc $source
}

# Clock gates stay barred unless a gate cell is named.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
if {$clock_gate ne ""} { set dont_use [lsearch -all -inline -not -exact $dont_use ICG*] }

set_thread_count $threads
read_liberty -dont_use $dont_use {*}$libs
read_lef {*}$lefs
flow_source $kit/setRC.tcl
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_layout_estimate -figures [list leak_price 0.04]

# REGISTERS
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# HIERARCHY
# Every module is built in its place with the times of the whole design,
# and nothing is optimised across its border, so the total parts from the
# flow's flat netlist by up to two percent either way.
set_keep_hierarchy -all -in_place

# DESIGN
set rtl [list $project/rtl/pws_pkg.sv]
foreach file [lsort [glob $project/rtl/*.sv]] {
    set name [file tail $file]
    set slice_file [expr {$name in {pws_slice.sv tag_ram.sv data_ram.sv} || [string match slice_* $name]}]
    set top_file [expr {$name eq "pws_engine.sv" || [string match eng_* $name]}]
    if {$name eq "pws_pkg.sv" || ($level eq "pws_engine" ? $slice_file : $top_file)} continue
    lappend rtl $file
}
read_rtl -top $level -ignore_assertions -undefined fixed {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate
}

# SYNTHESIS
synthesize -effort medium

report_results > $reports/results.txt
report_cell_usage > $reports/modules.txt

# TOTALS BY RTL MODULE
# Each module's own cells, without its submodules, for every instance in
# the design. Variants (m__hash, m$1) fold into their RTL module. The
# slices are left out of the top's totals.
proc add {table key field amount} {
    upvar #0 $table sums
    if {![dict exists $sums $key $field]} { dict set sums $key $field 0 }
    dict set sums $key $field [expr {[dict get $sums $key $field] + $amount}]
}

set fields {cells registers gates area macros}
set own [dict create]
set children [dict create]
set module ""
set listing 0
set file [open $reports/modules.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        set listing 0
        if {$module ne ""} {
            foreach field $fields { dict set own $module $field 0 }
            dict set children $module {}
        }
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+|fakeram_\S+)$} $line -> count area cell]} {
        if {[string match fakeram_* $cell]} {
            add own $module macros $area
            continue
        }
        add own $module area $area
        add own $module cells $count
        if {[string match DFF* $cell]} { add own $module registers $count }
        if {[string match ICG* $cell]} { add own $module gates $count }
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count name]} {
        dict lappend children $module $name $count
    }
}
close $file
if {![dict exists $own $level]} {
    puts "no $level in $reports/modules.txt"
    exit 1
}

set sums [dict create]
proc tally {module copies} {
    set rtl [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module ""]
    add sums $rtl instances $copies
    foreach field $::fields { add sums $rtl $field [expr {$copies * [dict get $::own $module $field]}] }
    foreach {child count} [dict get $::children $module] { tally $child [expr {$copies * $count}] }
}
tally $level 1

set lines [list [format "%-20s %9s %9s %9s %11s %10s %10s" module instances cells registers "clock gates" "area um2" "macro um2"]]
foreach rtl [lsort [dict keys $sums]] {
    foreach field $fields { add sums total $field [dict get $sums $rtl $field] }
    lappend lines [format "%-20s %9d %9d %9d %11d %10.1f %10.1f" $rtl [dict get $sums $rtl instances] \
        {*}[lmap field $fields { dict get $sums $rtl $field }]]
}
lappend lines [format "%-20s %9s %9d %9d %11d %10.1f %10.1f" total "" {*}[lmap field $fields { dict get $sums total $field }]]
set summary [open $reports/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
