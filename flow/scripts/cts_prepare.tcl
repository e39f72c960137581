# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on the register tree once it is built. A hardened block stays on
# the tree, which counts its insertion delay from its timing view.
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock]} {
            lappend registers [$sink getName]
        }
    }
    lappend ::memory_clocks [list [$inst getName] [$net getName] $registers]
    $clock_pin disconnect
}
utl::info FLW 741 "took [llength $::memory_clocks] memory clock pins off their nets"

# CLOCK ENTRY INTO THE SPINE
# The AXI clock pin sits on the north edge over the channel between two
# upper slices, where the tree builder places no cell, so it took the clock
# round the upper row, about 1,070 um of wire. That tree came in early at SS
# and 40 ps late at FF against the core tree, whose delay is mostly in
# cells. One buffer in the spine straight below the pin lets the tree start
# there, and the delay chain of clock_align.tcl at its root then matches
# both corners.
if {[info exists ::env(CTS_SPINE_ENTRY)]} {
    lassign $::env(CTS_SPINE_ENTRY) port_name entry_y
    set port [$block findBTerm $port_name]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set entry_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_R -location [list $entry_x $entry_y] \
        -buffer_name ${port_name}_spine_entry -net_name ${port_name}_spine_entry_net
    detailed_placement
    utl::info FLW 745 "$port_name enters the spine through a buffer at ([format %.2f $entry_x], $entry_y) um"
}
