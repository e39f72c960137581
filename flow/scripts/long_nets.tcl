# LONG NETS
# Signal nets whose pins span more than a length, from the cells' present
# places: the spine buses between the request queues, the chain stages and
# the columns, and the nets out to the port strips.
proc long_nets {min_length} {
    set block [ord::get_db_block]
    set reach [expr {$min_length * [$block getDbUnitsPerMicron]}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {$span > $reach} { lappend nets [$net getName] }
    }
    return $nets
}
