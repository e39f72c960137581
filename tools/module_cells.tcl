#!/usr/bin/env gatesyn

set project [file dirname [file dirname [file normalize [info script]]]]
lassign $argv views reports threads
if {$views eq "" || $reports eq ""} {
    puts "usage: tools/module_cells.tcl SLICE_VIEWS REPORT_DIR \[THREADS\]"
    exit 2
}
if {$threads eq ""} { set threads 4 }
file mkdir $reports

# LIBRARIES
# As synth.tcl reads them for the top: the slow corner of every Vt, then
# the slice's own view.
set kit $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        if {![string match *_FAKE.lib $lib]} { lappend libs $lib }
    }
}
lappend libs $views/pws_slice_slow.lib
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} { lappend lefs $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
lappend lefs $views/pws_slice.lef

set_thread_count $threads
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*} {*}$libs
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
# Every module is built in its place, with the times of the whole design,
# and nothing is optimised across its border. The total is then above the
# flow's flat netlist. Grouping after optimising across the borders
# (-across) matches the flat count exactly but leaves most of the register
# output inverters and the queues' input selection in pws_engine itself.
set_keep_hierarchy -all -in_place

# DESIGN
set rtl [list $project/rtl/pws_pkg.sv]
foreach file [lsort [glob $project/rtl/*.sv]] {
    set name [file tail $file]
    if {$name in {pws_pkg.sv pws_slice.sv tag_ram.sv data_ram.sv} || [string match slice_* $name]} continue
    lappend rtl $file
}
read_rtl -top pws_engine -ignore_assertions -undefined fixed {*}$rtl
read_sdc -read_dir /opt/signoff $project/constraints/pws_engine.sdc

# SYNTHESIS
synthesize -effort medium

report_results > $reports/results.txt
report_cell_usage > $reports/modules.txt

# TOTALS BY RTL MODULE
# The report lists each module's own cells once, and its submodules by
# name. Variants (m__hash, m$1) fold into their RTL module, and each
# module's own cells count once for every instance in the design. The
# slices are left out.
set own [dict create]
set registers [dict create]
set children [dict create]
set module ""
set listing 0
set file [open $reports/modules.txt]
while {[gets $file line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        set listing 0
        if {$module ne ""} {
            dict set own $module 0
            dict set registers $module 0
            dict set children $module {}
        }
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} {
        dict incr own $module $count
        if {[string match DFF* $cell]} { dict incr registers $module $count }
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count name]} {
        dict lappend children $module $name $count
    }
}
close $file

set cells [dict create]
set flops [dict create]
set places [dict create]
proc tally {module copies} {
    set rtl [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module ""]
    dict incr ::cells $rtl [expr {$copies * [dict get $::own $module]}]
    dict incr ::flops $rtl [expr {$copies * [dict get $::registers $module]}]
    dict incr ::places $rtl $copies
    foreach {child count} [dict get $::children $module] { tally $child [expr {$copies * $count}] }
}
tally pws_engine 1

set lines [list [format "%-20s %9s %9s %9s" module instances cells registers]]
set total 0
set total_flops 0
foreach rtl [lsort [dict keys $cells]] {
    lappend lines [format "%-20s %9d %9d %9d" $rtl [dict get $places $rtl] [dict get $cells $rtl] [dict get $flops $rtl]]
    incr total [dict get $cells $rtl]
    incr total_flops [dict get $flops $rtl]
}
lappend lines [format "%-20s %9s %9d %9d" total "" $total $total_flops]
set summary [open $reports/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
