# NETLIST WITH SCAN PORTS
# The placed DEF is written out as Verilog with every port kept, scan_out
# included, and without the physical-only cells, which have no model.
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
