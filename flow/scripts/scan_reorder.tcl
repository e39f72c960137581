# SCAN ORDER BY CLOCK LEAF
# Neighbours of a chain on different branches of the tree need hold buffers
# in shift mode, since the branches they do not share take 5% derates. Once
# the tree stands, the flops of each chain are grouped by the net that
# clocks them, the groups in the order of their mean place along the chain
# and each group's flops in their own order. The first and last flop of
# each chain keep their places, so the scan ports, the lockup latches and
# the blocks' chains stay as stitched.
set block [ord::get_db_block]
set stitched_path $::env(RESULTS_DIR)/scan_chains_stitched.txt
set report_path $::env(RESULTS_DIR)/scan_chains.txt
if {![file readable $stitched_path]} {
    utl::error FLW 770 "no stitching report $stitched_path"
}

set chains [dict create]
set channel [open $stitched_path]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} { utl::error FLW 771 "unread line in $stitched_path: $line" }
    dict lappend chains {*}$line
}
close $channel

# A buffer left with no load goes, and so on back along its input.
proc drop_unloaded {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set hops_before 0
set hops_after 0
set report [open $report_path w]
dict for {chain names} $chains {
    set flops [lmap name $names { $block findInst $name }]
    if {"NULL" in $flops} { utl::error FLW 772 "chain $chain names a flop that is gone" }
    set leaves [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }]

    set middle [dict create]
    for {set index 1} {$index < [llength $flops] - 1} {incr index} {
        dict lappend middle [lindex $leaves $index] $index
    }
    set groups {}
    dict for {leaf members} $middle {
        set sum 0.0
        foreach index $members { set sum [expr {$sum + $index}] }
        lappend groups [list [expr {$sum / [llength $members]}] $members]
    }
    set order [list 0]
    foreach group [lsort -real -index 0 $groups] { lappend order {*}[lindex $group 1] }
    lappend order [expr {[llength $flops] - 1}]

    set previous ""
    foreach index $order {
        set flop [lindex $flops $index]
        if {$previous ne ""} {
            set scan_input [$flop findITerm SI]
            set old [$scan_input getNet]
            if {$old ne $previous} {
                $scan_input disconnect
                $scan_input connect $previous
                if {$old ne "NULL"} { drop_unloaded $old }
            }
        }
        set previous [[$flop findITerm QN] getNet]
        puts $report "$chain [$flop getName]"
    }

    for {set step 1} {$step < [llength $order]} {incr step} {
        if {[lindex $leaves $step] ne [lindex $leaves [expr {$step - 1}]]} { incr hops_before }
        if {[lindex $leaves [lindex $order $step]] ne [lindex $leaves [lindex $order [expr {$step - 1}]]]} { incr hops_after }
    }
}
close $report
utl::info FLW 773 "scan neighbours on different clock nets: $hops_before before, $hops_after after reordering"
