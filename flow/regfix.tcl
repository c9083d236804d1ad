# dmu register port reset change on the routed layout

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set gate_master sg13g2_and2_1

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

# Note every start cell and its place, and the pins of every signal net
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "regfix: [dict size $start_places] cells in the released layout"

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
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# Find the port registers by their names in the released netlist
proc port_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_reg_port.$name\$_*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "regfix: [llength $found] registers named u_reg_port.$name"
    }
    return [lindex $found 0]
}
set req_pin [port_register req_pin]
set for_host [port_register for_host]
set reg_ack [port_register reg_ack]
set req_out [port_register req_out]
set ack_sync [port_register u_ack_sync.stage2]

# Find the one gate of a kind whose inputs are exactly the nets given, and return its output net
proc gate_of {pattern nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                continue
            }
            set inputs [lsort [lmap pin [$inst getITerms] {
                if {![$pin isInputSignal]} continue
                [$pin getNet] getName
            }]]
            if {$inputs eq [lsort [lmap net $nets {$net getName}]] && [lsearch $found $inst] < 0} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] > 1} {
        error "regfix: [llength $found] cells $pattern on [lmap net $nets {$net getName}]"
    }
    if {[llength $found] == 0} {
        return NULL
    }
    [[lindex $found 0] getFirstOutput] getNet
}
set req_pin_q [[$req_pin findITerm Q] getNet]
set done_inputs [list [[$for_host findITerm Q] getNet] [[$ack_sync findITerm Q] getNet] [[$req_out findITerm Q] getNet]]
set done [gate_of sg13g2_and3_* $done_inputs]
set done_n [gate_of sg13g2_nand3_* $done_inputs]

# The core reset is the one that req_out already takes
set core_reset [[$req_out findITerm RESET_B] getNet]
set loads [expr {[llength [$core_reset getITerms]] - 1}]
if {$loads + 3 > 8} {
    error "regfix: core reset net [$core_reset getName] has $loads loads, no room for three more"
}
puts "regfix: core reset [$core_reset getName] with $loads loads"

# Take out the fillers, noting each
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "regfix: [llength $fillers] fillers taken out"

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
global_route -start_incremental

# Add a cell beside another, with its pins connected as given
set new_cells {}
proc add_cell {name master beside connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# Move a pin to another net
proc move_pin {pin net} {
    puts "regfix: [[$pin getInst] getName]/[[$pin getMTerm] getName] moves from [[$pin getNet] getName] to [$net getName]"
    $pin disconnect
    $pin connect $net
}

# Clear the request and the host flag from the port reset on an edge, and reset them with the core
foreach {inst name} [list $req_pin req_pin $for_host for_host] {
    set reset_pin [$inst findITerm RESET_B]
    set port_reset [$reset_pin getNet]
    move_pin $reset_pin $core_reset
    set data_pin [$inst findITerm D]
    set net [odb::dbNet_create $block "regfix_${name}_d"]
    add_cell regfix_${name}_gate sg13g2_and2_1 $inst [list A [$data_pin getNet] B $port_reset X $net]
    move_pin $data_pin $net
}

# Clock the held acknowledge from reg_ack's leaf, or from a copy of the leaf buffer on the same branch
# The library's fanout limit of 8 binds the tree's leaves, and the port clock's leaves are all full in both grades.
set clock [[$reg_ack findITerm CLK] getNet]
if {[llength [$clock getITerms]] > 8} {
    set leaf [[$clock getFirstOutput] getInst]
    set branch [[$leaf findITerm A] getNet]
    if {[llength [$branch getITerms]] > 8} {
        error "regfix: clock net [$clock getName] and its branch [$branch getName] are full"
    }
    set clock [odb::dbNet_create $block clknet_regfix_ack_held]
    $clock setSigType CLOCK
    set output [[[$leaf getFirstOutput] getMTerm] getName]
    add_cell clkbuf_regfix_ack_held [[$leaf getMaster] getName] $reg_ack [list A $branch $output $clock]
    puts "regfix: clkbuf_regfix_ack_held copies [$leaf getName] on [$branch getName]"
}

# Add the held acknowledge beside reg_ack, on the core reset
# It is set when the access is done and cleared once the request is low. Its next state reads the grade's own gate
# for the end of an access: D = done | (ack_held & req_pin), or !(done_n & (!ack_held | !req_pin)).
set ack_held_q [odb::dbNet_create $block u_reg_port.ack_held]
set ack_held_d [odb::dbNet_create $block regfix_ack_held_d]
set ack_held [add_cell "u_reg_port.ack_held\$_DFFE_PN0P_" sg13g2_dfrbpq_1 $reg_ack \
    [list CLK $clock RESET_B $core_reset D $ack_held_d Q $ack_held_q]]
set ack_held_n NULL
proc ack_held_inverse {} {
    if {$::ack_held_n eq "NULL"} {
        set ::ack_held_n [odb::dbNet_create [ord::get_db_block] regfix_ack_held_n]
        add_cell regfix_ack_held_inv sg13g2_inv_1 $::reg_ack [list A $::ack_held_q Y $::ack_held_n]
    }
    return $::ack_held_n
}
if {$done eq "NULL" && $done_n eq "NULL"} {
    set done [odb::dbNet_create $block regfix_done]
    add_cell regfix_done sg13g2_and3_1 $reg_ack [list A [lindex $done_inputs 0] B [lindex $done_inputs 1] C [lindex $done_inputs 2] X $done]
}
if {$done ne "NULL"} {
    add_cell regfix_ack_held_next sg13g2_a21o_1 $reg_ack [list A1 $ack_held_q A2 $req_pin_q B1 $done X $ack_held_d]
    puts "regfix: access done on [$done getName]"
} else {
    set req_pin_n [gate_of sg13g2_inv_* [list $req_pin_q]]
    if {$req_pin_n eq "NULL"} {
        set req_pin_n [odb::dbNet_create $block regfix_req_pin_n]
        add_cell regfix_req_pin_inv sg13g2_inv_1 $req_pin [list A $req_pin_q Y $req_pin_n]
    }
    add_cell regfix_ack_held_next sg13g2_o21ai_1 $reg_ack [list A1 [ack_held_inverse] A2 $req_pin_n B1 $done_n Y $ack_held_d]
    puts "regfix: access done (low) on [$done_n getName], request inverted on [$req_pin_n getName]"
}
puts "regfix: [$ack_held getName] on clock net [$clock getName] and [$core_reset getName]"

# Move launch from reg_ack to the held acknowledge
# reg_ack keeps its own next state, its pin and its place in the scan chain. Every other gate that reads it, or its
# inverse, builds launch and moves to ack_held.
set ack_q [[$reg_ack findITerm Q] getNet]
set ack_d [[$reg_ack findITerm D] getNet]
set port_net [[$block findBTerm reg_ack] getNet]
proc feeds {inst net} {
    set output [$inst getFirstOutput]
    expr {$output ne "NULL" && [$output getNet] eq $net}
}
set moved 0
foreach pin [$ack_q getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SCD" || [feeds $inst $port_net] || [feeds $inst $ack_d]} {
        continue
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$load isInputSignal] && ![feeds [$load getInst] $ack_d]} {
                move_pin $load [ack_held_inverse]
                incr moved
            }
        }
    } else {
        move_pin $pin $ack_held_q
        incr moved
    }
}
if {$moved == 0} {
    error "regfix: no gate of launch reads [$ack_q getName]"
}
write_db $out/regfix_1_logic.odb

# Legalize the new gates with every start cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start_places $name] 3]
    }
}
foreach gate $new_cells {
    lassign [$gate getLocation] x y
    puts [format "regfix: %s placed at %.2f %.2f um" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Put back every filler that no new gate covers, and fill the gaps left
set boxes [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set replaced 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set covered 0
    if {[dict exists $boxes $y]} {
        set width [[$db findMaster $master] getWidth]
        foreach span [dict get $boxes $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set covered 1
            }
        }
    }
    if {$covered} {
        incr replaced
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
}
filler_placement -prefix REGFIX_FILL_ $fill_masters
global_connect
puts "regfix: $replaced fillers replaced by new gates"
write_db $out/regfix_2_place.odb

# Take the wires off every net whose pins changed, and route them
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "regfix: [llength $rerouted] nets changed: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $out/regfix_congestion.rpt
detailed_route -output_drc $out/regfix_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $out/regfix_antenna.txt
write_db $out/regfix_3_route.odb

# Extract the routed wires at both corners as the sign-off does
set_kit_cut_resistances $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/regfix.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_scale.py $out/regfix.spef $out/regfix_$corner.spef $factor]
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $out/regfix_$corner.spef
    }
}

# Time every mode, setup at the slow corner and hold at the fast one, with the release's hold margin
# The change adds no repair round, so a miss stops it here.
set hold_margin 0.03
foreach mode $modes {
    read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
}
set misses 0
foreach mode $modes {
    set setup [worst_slack -max -scene ${mode}_slow]
    set hold [worst_slack -min -scene ${mode}_fast]
    puts [format "regfix: %-7s setup %.3f ns, hold %.3f ns" $mode $setup $hold]
    incr misses [expr {$setup < 0 || $hold < $hold_margin}]
}
set_mode func
set mode_pins [get_ports {scan_mode bist_mode scan_en scan_in[*]}]
unset_case_analysis $mode_pins
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set_case_analysis 0 $mode_pins
puts "regfix: $slew slew, $capacitance capacitance and $fanout fanout violations"
foreach gate $new_cells {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set pin "[$gate getName]/[[$iterm getMTerm] getName]"
        set path [find_timing_paths -through [get_pins $pin] -path_delay max -scene func_slow]
        if {[llength $path] > 0} {
            puts [format "regfix: through %s setup slack %.3f ns" $pin [get_property [lindex $path 0] slack]]
        }
    }
}
if {$misses + $slew + $capacitance + $fanout > 0} {
    error "regfix: $misses modes miss timing and $slew + $capacitance + $fanout electrical violations"
}

# Check that no start cell moved, and list what the change added and took out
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
    error "regfix: [llength $moved] start cells moved, first [lindex $moved 0]"
}
set added [lmap inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} continue
    $inst getName
}]
set report [open $out/regfix_cells.txt w]
foreach name [lsort $added] {
    puts $report "added $name"
}
foreach name [lsort $removed] {
    puts $report "removed $name"
}
close $report
puts "regfix: [llength $added] cells added, [llength $removed] removed, 0 moved"

# Write the changed layout
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "regfix: wrote $out/final.odb and $out/final.def"
