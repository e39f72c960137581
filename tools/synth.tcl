proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

# LIBRARIES
# The slow corner sets the clock. Macros come last, since the first library
# gives the units.
set_thread_count [setting SYNTH_THREADS 8]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_RC_TCL]
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW] -per_port
set_port_buffer [setting SYNTH_PORT_BUFFER]

# The leakiest twin of a cell counts as this much larger, which holds the
# SLVT share under its cap.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# REGISTERS
# Registers keep their names, values and polarity, so that the sign-off RTL
# check and the equivalence check can pair them.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# DESIGN
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS] {
    lappend parameters -parameter $assignment
}
read_rtl -top $top -ignore_assertions -undefined [setting SYNTH_UNDEFINED free] {*}$parameters {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# CLOCK GATING
# Enables become gates of the named cell, but for the registers of the
# modules that SYNTH_CLOCK_GATE_EXCEPT names. The gates' test enables are
# tied low here and joined to scan_en in the layout's scan swap.
if {[setting SYNTH_CLOCK_GATE] ne ""} {
    set except [setting SYNTH_CLOCK_GATE_EXCEPT]
    set_clock_gating -cells [setting SYNTH_CLOCK_GATE] {*}[expr {$except eq "" ? "" : [list -except $except]}]
}

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
