# INPUTS
foreach name {ESTIMATE_ODB ESTIMATE_LIBS ESTIMATE_NETLIST ESTIMATE_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach path [concat $::env(ESTIMATE_ODB) $::env(ESTIMATE_LIBS)] {
    if {![file readable $path]} { error "missing input $path" }
}

foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_ODB)

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
file mkdir [file dirname $::env(ESTIMATE_NETLIST)]
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)

# PARASITICS
# Wires are estimated from where the cells stand, so every figure that
# rests on this file is an estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)]} { error "no parasitics were written to $::env(ESTIMATE_SPEF)" }
puts "ESTIMATE [[ord::get_db_block] getName] [llength [[ord::get_db_block] getInsts]] instances"
