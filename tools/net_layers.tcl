# LONG NETS ON THE UPPER LAYERS
# Global placement's own repair buffers go, and every net that then spans
# more than LONG_NET_LENGTH um is given LONG_NET_LAYERS. The later repairs
# and the router keep to those layers, so the spine buses are buffered for
# wires of a third of the lower layers' resistance.
source $::env(FLOW_SCRIPTS_DIR)/long_nets.tcl

set placement_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} { lappend placement_buffers [$inst getName] }
}
if {[llength $placement_buffers]} { remove_buffers {*}$placement_buffers }

set long [long_nets $::env(LONG_NET_LENGTH)]
if {[llength $long]} { set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long] }
utl::info FLW 780 "removed [llength $placement_buffers] placement buffers; [llength $long] nets over $::env(LONG_NET_LENGTH) um on $::env(LONG_NET_LAYERS)"
