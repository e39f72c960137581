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
