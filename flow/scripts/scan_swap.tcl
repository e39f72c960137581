# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same size and Vt, with its enable on
# scan_en. Scan inputs stay open until the chains are stitched by location
# after global placement. No ASAP7 scan flop has a Q output or a reset, which
# is why synthesis is held to DFFHQN.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 721 "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
        lappend left "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster SDFH${size}_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 722 "no scan flop SDFH${size}_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# GATE TEST ENABLES
# Gates that synthesis inferred come with the test enable tied low. They
# must pass the clock while the chains shift.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
}
utl::info FLW 725 "joined the test enables of $joined clock gates to scan_en"

# Clock gates hold state too, but they take no part in the chains.
foreach entry $left {
    if {![string match *ICG* $entry]} {
        utl::warn FLW 723 "register without a scan twin stays out of the chains: $entry"
    }
}
utl::info FLW 724 "swapped $swapped flops for scan flops"
