# CLOCK ALIGNMENT
# The slices' and the AXI registers' clocks are brought to the top's core
# registers at both corners, first on the tree stage's estimate and again on
# the routed stage's extraction. Every figure is measured in the run: the
# arrivals from the top's own tree, one scene at a time, and each slice's
# insertion beyond its clock pin from the slice views that the top is built
# on. Only threshold-voltage flavours of the same footprint change, so no
# cell moves and no wire is touched.

# Late rising arrival at a pin in one scene, in ps; empty if none.
proc scene_arrival {pin scene} {
    with_output_to_variable text { sta::report_arrival $pin -scene $scene }
    if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

proc median_of {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Clock pins of the top's own registers on a clock; clock gates and
# hardened blocks are left out, as flat timing leaves them out.
proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "no register on $clock_name at the top" }
    return $pins
}

proc median_arrival {pins scene} {
    set values {}
    foreach pin $pins {
        set late [scene_arrival $pin $scene]
        if {$late ne ""} { lappend values $late }
    }
    if {![llength $values]} { error "no clock arrival in scene $scene" }
    return [median_of $values]
}

# Worst offset over the scenes, with its sign, from a dict of offsets.
proc worst_offset {offsets} {
    set worst 0.0
    dict for {scene offset} $offsets {
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

# The cell that drives a pin, when the pin is its only load.
proc sole_driver {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { return "" }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $loads] != 1 || [llength $drivers] != 1} { return "" }
    return [get_cells -of_objects $drivers]
}

# The flavours of a cell's master that share its footprint, its own first.
proc footprint_flavours {cell} {
    set name [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem own]} { return [list $name] }
    set width [[[ord::get_db] findMaster $name] getWidth]
    set names [list $name]
    foreach flavour {R L SL} {
        set other $stem$flavour
        if {$other eq $name} continue
        set master [[ord::get_db] findMaster $other]
        if {$master eq "NULL" || [$master getWidth] != $width || [get_lib_cells -quiet */$other] eq ""} continue
        lappend names $other
    }
    return $names
}

# Every choice of one name from each list.
proc combinations {lists} {
    if {![llength $lists]} { return [list {}] }
    set result {}
    foreach first [lindex $lists 0] {
        foreach rest [combinations [lrange $lists 1 end]] {
            lappend result [concat [list $first] $rest]
        }
    }
    return $result
}

# ROOT DELAY
# The tree builder balances each clock alone, and the AXI tree comes out
# hundreds of ps ahead of the core tree, whose registers wait for the
# slices' gates and trees. A chain of buffers at the AXI root makes up the
# difference. The tree stage builds the chain in the regular flavour until
# the AXI registers pass the core registers; each step then makes one chain
# buffer faster (regular to low, then low to super-low threshold), and the
# number of steps with the least worst offset over both corners stands.
proc root_delay_chain {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_delay_* [$inst getName]]} { lappend chain [$inst getName] }
    }
    return [lsort -dictionary $chain]
}

proc choose_root_steps {late_clock reference_clock} {
    set chain [root_delay_chain]
    set late_pins [register_clock_pins $late_clock]
    set reference [dict create]
    foreach scene [scene_names] {
        dict set reference $scene [median_arrival [register_clock_pins $reference_clock] $scene]
    }
    set steps {}
    foreach name $chain {
        lappend steps [list $name BUFx4_ASAP7_75t_L] [list $name BUFx4_ASAP7_75t_SL]
    }
    foreach name $chain {
        [[ord::get_db_block] findInst $name] setDoNotTouch 0
        replace_cell $name BUFx4_ASAP7_75t_R
    }

    set best 0
    set best_offsets ""
    set taken 0
    while 1 {
        set offsets [dict create]
        foreach scene [scene_names] {
            dict set offsets $scene [expr {[median_arrival $late_pins $scene] - [dict get $reference $scene]}]
        }
        if {$best_offsets eq "" || abs([worst_offset $offsets]) < abs([worst_offset $best_offsets]) - 0.05} {
            set best $taken
            set best_offsets $offsets
        }
        # Past the point where every corner is early, faster only moves away.
        set all_early 1
        dict for {scene offset} $offsets { if {$offset >= 0} { set all_early 0 } }
        if {$all_early || $taken >= [llength $steps]} break
        replace_cell {*}[lindex $steps $taken]
        incr taken
    }
    foreach name $chain { replace_cell $name BUFx4_ASAP7_75t_R }
    foreach step [lrange $steps 0 [expr {$best - 1}]] { replace_cell {*}$step }
    foreach name $chain { [[ord::get_db_block] findInst $name] setDoNotTouch 1 }
    set shown [join [lmap {scene offset} $best_offsets { format "%s %+.1f" $scene $offset }] ", "]
    utl::info FLW 743 "$late_clock: [llength $chain] root buffers, $best faster steps: registers $shown ps from $reference_clock"
    return $best_offsets
}

# Buffers at the late clock's root until its registers come after the
# reference's at the slow corner, at most 40.
proc build_root_delay {late_clock reference_clock} {
    set block [ord::get_db_block]
    set root_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $late_clock] sources] 0]]]
    set scene [lindex [scene_names] 0]
    set goal [median_arrival [register_clock_pins $reference_clock] $scene]
    set late_pins [register_clock_pins $late_clock]
    set added [llength [root_delay_chain]]
    while {[median_arrival $late_pins $scene] < $goal && $added < 40} {
        insert_buffer -net [[$root_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name clock_delay_$added -net_name clock_delay_net_$added
        incr added
        estimate_parasitics -placement
    }
}

# BLOCK CLOCK PINS
# Each slice's clock pin is driven by a clock buffer of its own behind a
# clock gate of its own. These cells, with any delay buffers between them
# and the pin, are given the flavours whose worst offset of the slice's
# registers from the top's core registers, over both corners, is the
# least. Where even the slowest choice leaves the slice early at every
# corner, the tree stage puts a delay buffer before the pin and chooses
# again. A slice's registers sit the view's insertion beyond its pin.
proc read_insertion {file} {
    if {![file readable $file]} { error "no insertion file $file" }
    set channel [open $file]
    set table {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^slew\s+([-0-9.]+)\s+insertion\s+([-0-9.]+)} $line -> slew value]} {
            lappend table [list $slew $value]
        }
    }
    close $channel
    if {[llength $table] < 2} { error "no insertion table in $file" }
    return [lsort -real -index 0 $table]
}

# Insertion at a slew, linear between the table's points and beyond its ends.
proc insertion_at {table slew} {
    set index 0
    while {$index < [llength $table] - 2 && [lindex $table [expr {$index + 1}] 0] < $slew} { incr index }
    lassign [lindex $table $index] slew_0 value_0
    lassign [lindex $table [expr {$index + 1}]] slew_1 value_1
    return [expr {$value_0 + ($value_1 - $value_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
}

proc scene_slew {pin scene} {
    with_output_to_variable text { sta::report_slews $pin -scene $scene }
    if {[regexp {\^\s+[-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    error "no slew at [get_full_name $pin] in scene $scene"
}

# The buffers and the clock gate that drive a block pin alone, nearest
# first, up to and including the gate.
proc block_clock_cells {pin} {
    set cells {}
    while {[llength $cells] < 6} {
        set cell [sole_driver $pin]
        if {$cell eq ""} break
        set gate [string match ICG* [get_property $cell ref_name]]
        if {!$gate && ![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        lappend cells $cell
        if {$gate} break
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return $cells
}

proc block_offsets {pin insertions reference} {
    set offsets [dict create]
    foreach scene [scene_names] {
        set at [scene_arrival $pin $scene]
        if {$at eq ""} { error "no clock arrival at [get_full_name $pin] in scene $scene" }
        set insertion [insertion_at [dict get $insertions $scene] [scene_slew $pin $scene]]
        dict set offsets $scene [expr {$at + $insertion - [dict get $reference $scene]}]
    }
    return $offsets
}

proc format_offsets {offsets} {
    join [lmap {scene offset} $offsets { format "%s %+.1f" $scene $offset }] ", "
}

# The flavours of the cells with the least worst offset; returns the
# choice and its offsets, and leaves the cells so.
proc choose_block_flavours {pin cells insertions reference} {
    set best ""
    foreach choice [combinations [lmap cell $cells { footprint_flavours $cell }]] {
        foreach cell $cells master $choice { replace_cell $cell $master }
        set offsets [block_offsets $pin $insertions $reference]
        if {$best eq "" || abs([worst_offset $offsets]) < abs([worst_offset $best_offsets]) - 0.05} {
            set best $choice
            set best_offsets $offsets
        }
    }
    foreach cell $cells master $best { replace_cell $cell $master }
    return [list $best $best_offsets]
}

proc align_block_clocks {stage block_pin block_clock insertions} {
    set reference [dict create]
    foreach scene [scene_names] {
        if {![dict exists $insertions $scene]} { error "no slice insertion for scene $scene" }
        dict set reference $scene [median_arrival [register_clock_pins $block_clock] $scene]
    }
    set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm $block_pin] eq "NULL"} continue
        set name [$inst getName]
        set pin [get_pins $name/$block_pin]
        set cells [block_clock_cells $pin]
        if {![llength $cells]} {
            utl::warn FLW 745 "$name/$block_pin has no clock buffer of its own; left as built"
            continue
        }
        foreach cell $cells { [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 0 }
        set before [block_offsets $pin $insertions $reference]
        lassign [choose_block_flavours $pin $cells $insertions $reference] best best_offsets

        set added 0
        while {$stage eq "tree" && $added < 4} {
            set late 0
            dict for {scene offset} $best_offsets { if {$offset >= 0} { set late 1 } }
            if {$late} break
            set delay_name [regsub -all {[^A-Za-z0-9]} $name _]_clock_delay_$added
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell [$delay_master getName] \
                -buffer_name $delay_name -net_name ${delay_name}_net
            estimate_parasitics -placement
            incr added
            set cells [block_clock_cells $pin]
            lassign [choose_block_flavours $pin $cells $insertions $reference] best best_offsets
        }

        foreach cell $cells { [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 1 }
        utl::info FLW 744 "$name/$block_pin: registers [format_offsets $best_offsets] ps from the top's (as built [format_offsets $before]), $added delay buffers: [join $best { }]"
    }
}

# The settings: CTS_ALIGN_CLOCK names the late clock and the clock whose
# registers it must meet; CTS_BLOCK_CLOCK names the blocks' clock pin and
# clock; CTS_BLOCK_INSERTION gives, for each scene, the file of the block
# views' insertion.
proc align_clocks {stage} {
    if {![info exists ::env(CTS_ALIGN_CLOCK)] && ![info exists ::env(CTS_BLOCK_CLOCK)]} return
    if {[info exists ::env(CTS_ALIGN_CLOCK)]} {
        lassign $::env(CTS_ALIGN_CLOCK) late_clock reference_clock
        if {$stage eq "tree"} { build_root_delay $late_clock $reference_clock }
        choose_root_steps $late_clock $reference_clock
    }
    if {[info exists ::env(CTS_BLOCK_CLOCK)]} {
        lassign $::env(CTS_BLOCK_CLOCK) block_pin block_clock
        set insertions [dict create]
        foreach {scene file} $::env(CTS_BLOCK_INSERTION) {
            dict set insertions $scene [read_insertion $file]
        }
        align_block_clocks $stage $block_pin $block_clock $insertions
    }
}
