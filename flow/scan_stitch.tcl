# dmu scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(40.0 * $dbu)}]

# Collect the scan flops and their places
set flops {}
set place [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set place $inst [$inst getLocation]
    }
}
set flop_count [llength $flops]

# Pair each flop whose output feeds only the data pin of another flop with that flop
# A synchronizer's first stage then always shifts straight into its second, so no chain ends on it and its output gains no other load.
set next [dict create]
set follows [dict create]
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $place $other] || [dict exists $follows $other] || [dict exists $next $inst]} {
        continue
    }
    if {[dict exists $next $other] || [dict exists $follows $inst]} {
        continue
    }
    dict set next $inst $other
    dict set follows $other $inst
}

# Order the units along a serpentine of horizontal bands
set units {}
foreach inst $flops {
    if {[dict exists $follows $inst]} {
        continue
    }
    lassign [dict get $place $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[dict exists $next $inst]} {
        lappend unit [dict get $next $inst]
    }
    lappend units [list $row $key $unit]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# Cut the order into chains of equal length, within one flop
# A pair that would straddle a cut trades places with the next single flop.
set order {}
foreach entry $units {
    lappend order [lindex $entry 2]
}
set chains {}
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members {}
    while {[llength $members] < $size} {
        set room [expr {$size - [llength $members]}]
        set pick 0
        while {[llength [lindex $order $pick]] > $room} {
            incr pick
        }
        if {$pick >= [llength $order]} {
            error "scan: no flop left to fill chain $chain"
        }
        lappend members {*}[lindex $order $pick]
        set order [lreplace $order $pick $pick]
    }
    lappend chains $members
}

# Find or make the net on a pin
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the buffers and ties before it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
            return
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Stitch each chain from its scan_in to its scan_out
set gate_master [$db findMaster sg13g2_and2_1]
set scan_mode [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input [$input_port getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in_chain$chain"]
        $input_port connect $input
    }
    [[lindex $members 0] findITerm SCD] connect $input
    for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [lindex $members [expr {$index - 1}]]
        set net [pin_net [$previous findITerm Q] "scan_chain${chain}_$index"]
        [[lindex $members $index] findITerm SCD] connect $net
    }

    # Gate scan_out with scan_mode in place of the constant from synthesis
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    set output [odb::dbNet_create $block "scan_out_chain$chain"]
    $port connect $output
    remove_unloaded $constant
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set last [lindex $members end]
    [$gate findITerm A] connect [pin_net [$last findITerm Q] "scan_chain${chain}_end"]
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $output
    $gate setLocation {*}[dict get $place $last]
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops"
}

# Connect the scan-out gates to the supply nets
# The grid's global connections ran at the floorplan, before these gates existed.
global_connect
