# NETLIST FOR THE EQUIVALENCE CHECK
# Physical-only cells have no function, and the ports in NETLIST_DROP_PORTS
# (the scan outputs) have none in the RTL.
read_db $::env(NETLIST_SOURCE)
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_TARGET)
