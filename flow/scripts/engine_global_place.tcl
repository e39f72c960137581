# REGIONS RELEASED
# The spine regions have done their work in global placement.
set block [ord::get_db_block]
set released 0
foreach placement_group [$block getGroups] {
    foreach inst [$placement_group getInsts] { $placement_group removeInst $inst }
    odb::dbGroup_destroy $placement_group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr released
}
utl::info FLW 766 "released $released placement regions"

if {[info exists ::env(LONG_NET_TCL)]} { source $::env(LONG_NET_TCL) }

source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
