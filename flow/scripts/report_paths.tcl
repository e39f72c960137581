# PATH REPORT
# Full paths to the ends in REPORT_ENDS (patterns of pins), from a saved
# stage, with placement parasitics.
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach pattern $::env(REPORT_ENDS) {
    report_checks -path_delay max -to [get_pins $pattern] -fields {fanout capacitance slew input_pin} -digits 1
}
