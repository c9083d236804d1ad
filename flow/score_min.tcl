# dmu score threshold change on the routed layout

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}

# Read both corners' libraries and the released routed database
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend slow_libs $sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(START_ODB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(CONES)

# Note every start cell and its place
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "change: [dict size $start_places] cells in the released layout"

# Note the pins of every signal net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
proc all_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}
set start_pins [all_pins]

# Take out the fillers, noting each
proc take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_masters} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    puts "change: [llength $fillers] fillers taken out"
    return $fillers
}
set fillers [take_fillers]

# Time and route every mode as the release does
set modes {func bist shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_route -start_incremental

# Name new cells and nets as the released netlist's are read, with escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Find or make the net that a source of the patch names
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set new_cells {}
proc source_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        cone {
            set net [$block findNet [db_name "score_min.$name"]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name "score_min.$name"]]
            }
            return $net
        }
        net {
            set net [$block findNet [db_name $name]]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "change: no cell $name for $source"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "change: no net for $source"
    }
    return $net
}

# Add the new registers as scan flops
foreach entry $new_registers {
    lassign $entry name master q_net
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]]
    set q_net [db_name $q_net]
    if {[$block findNet $q_net] ne "NULL"} {
        set q_net "score_min.$q_net"
    }
    [$inst findITerm Q] connect [odb::dbNet_create $block $q_net]
    lappend new_cells $inst
}

# Copy the gates of the cones
foreach entry $cone_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "score_min.$name"]]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [source_net $source]
    }
    lappend new_cells $inst
}

# Feed the new registers' data pins
foreach entry $new_registers {
    lassign $entry name master q_net source
    [[$block findInst $name] findITerm D] connect [source_net $source]
}

# Move the changed registers' data pins to the copied cones
set old_nets {}
foreach entry $changed_registers {
    lassign $entry name source
    set pin [[$block findInst $name] findITerm D]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect [source_net $source]
}

# Sweep the gates that drive nothing now
set swept {}
set touched [dict create]
proc sweep {net} {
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
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?df|slgcp|lgcp)} $master] || [[$inst getMaster] isBlock]} {
            return
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
                dict set ::touched [[$pin getNet] getName] 1
            }
        }
        lappend ::swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {[[ord::get_db_block] findNet [$input getName]] ne "NULL"} {
            sweep $input
        }
    }
}
foreach net $old_nets {
    set name [$net getName]
    sweep $net
}
puts "change: [llength $new_registers] registers added, [llength $changed_registers] changed, [llength $cone_gates] gates copied, [llength $swept] swept"
write_db $out/change_1_logic.odb

# Place each new cell at the middle of the cells it connects to
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
set placed [dict create]
foreach inst $new_cells {
    dict set placed $inst [list]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $placed $other]} {
                set spot [dict get $placed $other]
                if {$spot eq ""} {
                    continue
                }
            } else {
                set spot [$other getLocation]
            }
            set sum_x [expr {$sum_x + [lindex $spot 0]}]
            set sum_y [expr {$sum_y + [lindex $spot 1]}]
            incr count
        }
        if {$count > 0} {
            dict set placed $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# Draw each new register half-way to its nearest sibling, to keep its clock wire short
proc nearest {names spot} {
    set best ""
    set best_distance 0
    foreach name $names {
        set other [[ord::get_db_block] findInst $name]
        lassign [$other getLocation] x y
        set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
foreach entry $new_registers {
    set inst [$block findInst [lindex $entry 0]]
    set spot [dict get $placed $inst]
    lassign [lindex [nearest [lindex $entry 4] $spot] 0] sibling
    lassign [$sibling getLocation] x y
    dict set placed $inst [list [expr {([lindex $spot 0] + $x) / 2}] [expr {([lindex $spot 1] + $y) / 2}]]
}
foreach inst $new_cells {
    set spot [dict get $placed $inst]
    if {$spot eq ""} {
        error "change: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
}

# Clock, reset and scan-enable each new register from its nearest sibling whose clock net has room
# The library's fanout limit of 8 binds the clock tree's leaves too. Where every leaf of the register's clock is
# full, a copy of the nearest leaf buffer is added, fed from the same branch.
set added_leaves [dict create]
foreach entry $new_registers {
    lassign $entry name master q_net source siblings
    set inst [$block findInst $name]
    set spot [dict get $placed $inst]
    set open_siblings [lmap sibling $siblings {
        if {[llength [[[[$block findInst $sibling] findITerm CLK] getNet] getITerms]] > 8} continue
        set sibling
    }]
    lassign [nearest $siblings $spot] best best_distance
    if {[llength $open_siblings] > 0} {
        lassign [nearest $open_siblings $spot] best best_distance
        set clock [[$best findITerm CLK] getNet]
    } elseif {[dict exists $added_leaves $siblings] && [llength [[dict get $added_leaves $siblings] getITerms]] <= 8} {
        set clock [dict get $added_leaves $siblings]
    } else {
        set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
        set driver [$leaf getInst]
        set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_score_min_[dict size $added_leaves]"]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clock [odb::dbNet_create $block "clknet_score_min_[dict size $added_leaves]"]
        $clock setSigType CLOCK
        [$copy getFirstOutput] connect $clock
        $copy setLocation {*}$spot
        $copy setPlacementStatus PLACED
        lappend new_cells $copy
        dict set added_leaves $siblings $clock
        puts "change: [$copy getName] copies [$driver getName] for $name"
    }
    [$inst findITerm CLK] connect $clock
    foreach pin {RESET_B SCE} {
        [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    }
    puts [format "change: %s joins clock net %s beside %s, %.1f um away" $name [$clock getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Legalize the new cells with every start cell locked
proc place_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $::start_places $name] 3]
        }
    }
}
place_new_cells
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    error "change: $moved start cells moved in legalization"
}

write_db $out/change_2_place.odb

# Trace each scan chain from its input
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[string match scan_out_gate_* [$inst getName]]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "change: chain $chain forks or breaks after [llength $members] flops"
        }
        set inst [lindex $loads 0]
        if {[string match scan_out_gate_* [$inst getName]]} {
            break
        }
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend chains $members
}
set lengths [lmap members $chains {llength $members}]
puts "change: chains of $lengths flops"

# Stitch each new flop in ahead of the nearest chain flop
# A flop whose scan input also feeds its data pin is a synchronizer's second stage, and stays next to its first.
foreach entry $new_registers {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    set best ""
    for {set chain 0} {$chain < 8} {incr chain} {
        foreach member [lindex $chains $chain] {
            if {[[$member findITerm SCD] getNet] eq [[$member findITerm D] getNet]} {
                continue
            }
            lassign [$member getLocation] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $member
                set best_chain $chain
                set best_distance $distance
            }
        }
    }
    set link [$best findITerm SCD]
    set net [$link getNet]
    $link disconnect
    [$inst findITerm SCD] connect $net
    $link connect [[$inst findITerm Q] getNet]
    set members [lindex $chains $best_chain]
    lset chains $best_chain [linsert $members [lsearch -exact $members $best] $inst]
    puts [format "change: %s goes into chain %d ahead of %s, %.1f um away" [lindex $entry 0] $best_chain [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "change: chains of [lmap members $chains {llength $members}] flops with the new ones"

# Move the cuts between the chains to balance them again
# The chains were cut from one serpentine order, so the end of each lies next to the start of the following one,
# and moving a cut along that order keeps every link short.
set inputs [lmap members $chains {[[lindex $members 0] findITerm SCD] getNet}]
set order [concat {*}$chains]
set total [llength $order]
set balanced {}
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
    set size [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
    lappend balanced [lrange $order $first [expr {$first + $size - 1}]]
    incr first $size
}
set previous [dict create]
foreach members $chains {
    set before ""
    foreach member $members {
        dict set previous $member $before
        set before $member
    }
}
set relinked 0
set loose {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $balanced $chain]
    set before ""
    foreach member $members {
        set link [$member findITerm SCD]
        if {$before eq "" && [$link getNet] ne [lindex $inputs $chain]} {
            lappend loose [$link getNet]
            $link disconnect
            $link connect [lindex $inputs $chain]
            incr relinked
        } elseif {$before ne "" && [dict get $previous $member] ne $before} {
            lappend loose [$link getNet]
            $link disconnect
            $link connect [[$before findITerm Q] getNet]
            incr relinked
        }
        set before $member
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    set end [lindex [lindex $chains $chain] end]
    if {$end ne $before} {
        set pin [$gate findITerm A]
        lappend loose [$pin getNet]
        $pin disconnect
        $pin connect [[$before findITerm Q] getNet]
        incr relinked
    }
}
foreach net $loose {
    if {[$block findNet [$net getName]] ne "NULL"} {
        sweep $net
    }
}
set chains $balanced
puts "change: chains of [lmap members $chains {llength $members}] flops, $relinked links moved, [llength $swept] cells swept in all"
write_db $out/change_3_scan.odb

# Put back every filler that no new cell covers, and fill the gaps left
proc put_fillers {fillers new_cells prefix} {
    set block [ord::get_db_block]
    set boxes [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set replaced {}
    foreach filler $fillers {
        lassign $filler name master x y orient
        if {[dict exists $boxes $y]} {
            set width [[[ord::get_db] findMaster $master] getWidth]
            set covered 0
            foreach span [dict get $boxes $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set covered 1
                }
            }
            if {$covered} {
                lappend replaced $name
                continue
            }
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
    }
    filler_placement -prefix $prefix $::fill_masters
    global_connect
    puts "change: [llength $replaced] fillers replaced by new cells"
    return $replaced
}
set replaced_fillers [put_fillers $fillers $new_cells SCORE_MIN_FILL_]

# Take the wires off every net whose pins changed
proc reroute_changed {before} {
    set block [ord::get_db_block]
    set count 0
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
            continue
        }
        lappend names $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "change: [llength $names] nets changed, wires taken off $count"
    return $names
}
set rerouted [reroute_changed $start_pins]
global_route -end_incremental -congestion_report_file $out/change_congestion.rpt
detailed_route -output_drc $out/change_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $out/change_antenna.txt
write_db $out/change_4_route.odb

# Extract the routed wires at both corners as the sign-off does
# These timing procedures repeat those of the release's repair stage, whose script stays as release 1.1 ran it.
proc extract {name} {
    set platform $::env(PLATFORM_DIR)
    set_kit_cut_resistances $platform/lef/sg13g2_tech.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $name.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_scale.py $name.spef ${name}_$corner.spef $factor]
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner ${name}_$corner.spef
        }
    }
}

# Lift the functional mode's constants for the electrical counts and repair
proc lift_constants {} {
    set_mode func
    unset_case_analysis $::mode_pins
}
proc set_constants {} {
    set_mode func
    set_case_analysis 0 $::mode_pins
}

# Count setup misses at the slow corner, hold below the margin at the fast one, and electrical misses
proc misses {hold_margin} {
    set setup_misses 0
    set hold_misses 0
    foreach mode $::modes {
        set setup [worst_slack -max -scene ${mode}_slow]
        set hold [worst_slack -min -scene ${mode}_fast]
        puts [format "change: %-7s setup %.3f ns, hold %.3f ns" $mode $setup $hold]
        incr setup_misses [expr {$setup < 0}]
        incr hold_misses [expr {$hold < $hold_margin}]
    }
    lift_constants
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    set_constants
    puts "change: $slew slew, $capacitance capacitance and $fanout fanout violations"
    list $setup_misses $hold_misses [expr {$slew + $capacitance + $fanout}]
}

# Time the changed layout
# The release's hold margin of 0.03 ns holds here too, for the same correlation with the sign-off.
set hold_margin 0.03
extract $out/change_before
foreach mode $modes {
    read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
}
set mode_pins [get_ports {scan_mode bist_mode scan_en scan_in[*]}]
lassign [misses $hold_margin] setup_misses hold_misses electrical_misses
lift_constants
report_check_types -max_fanout -violators > $out/change_fanout.txt
set_constants

# Repair only what misses, with every start cell fixed in size and place
# Each kind of repair runs only for its own misses, so that no path of the release that met is touched.
if {$setup_misses + $hold_misses + $electrical_misses == 0} {
    puts "change: nothing to repair"
} else {
    set before_repair [all_pins]
    set fillers [take_fillers]
    set masters [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name]} {
            $inst setDoNotTouch 1
        } else {
            dict set masters $name [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    if {$electrical_misses > 0} {
        lift_constants
        repair_design
        set_constants
    }
    if {$setup_misses > 0} {
        repair_timing -setup -repair_tns 100
    }
    if {$hold_misses > 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] || [[$inst getMaster] getName] in $fill_masters} {
            continue
        }
        if {![dict exists $masters $name]} {
            puts "change: repair added $name ([[$inst getMaster] getName])"
            lappend repaired $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts "change: repair resized $name to [[$inst getMaster] getName]"
            lappend repaired $inst
        }
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    place_new_cells
    set new_cells [lmap inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} continue
        set inst
    }]
    lappend replaced_fillers {*}[put_fillers $fillers $new_cells SCORE_MIN_REPAIR_FILL_]
    reroute_changed $before_repair
    global_route -end_incremental -congestion_report_file $out/change_repair_congestion.rpt
    detailed_route -output_drc $out/change_repair_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    check_antennas -report_file $out/change_antenna.txt
    write_db $out/change_5_repair.odb
    extract $out/change_after
    set left [tcl::mathop::+ {*}[misses $hold_margin]]
    puts "change: [llength $repaired] cells added or resized by repair, $left misses left"
}

# Check that no start cell moved, and list what the change took out
set moved {}
set removed {}
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[lindex $place 1] ne [$inst getLocation] || [lindex $place 2] ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "change: [llength $moved] start cells moved, first [lindex $moved 0]"
}
set added [lmap inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} continue
    $inst getName
}]
set report [open $out/change_cells.txt w]
foreach name [lsort $added] {
    puts $report "added $name"
}
foreach name [lsort $removed] {
    puts $report "removed $name"
}
close $report
set removed_fillers [llength [lsearch -all $removed FILLER_*]]
puts "change: [llength $added] cells added, [llength $removed] removed ([expr {[llength $removed] - $removed_fillers}] gates, $removed_fillers fillers), 0 moved"

# Write the changed layout
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "change: wrote $out/final.odb and $out/final.def"
