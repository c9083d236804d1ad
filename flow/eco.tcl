# dmu engineering change on the routed layout

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Hold is repaired to this margin at the fast corner. Timed as below, this stage read hold from 13 ps below to 17 ps
# above the sign-off at the 203 ends of the 16-lane layout within 0.12 ns of a miss, from the two extractions' coupling
# capacitance, so the margin is 0.03 ns, with some 10 ps to spare.
set hold_margin 0.03

# Read both corners' libraries and the routed design
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend slow_libs $sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/route.odb
set ::clock_tree_built 1

# Time every mode at both corners
# Each mode has a slow and a fast scene, so counts and repairs see the scan and BIST paths as well as the functional
# ones. The cell libraries repeat from corner to corner, and each scene takes its delays from the files it names.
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

# Extract the routed wires at both corners as the sign-off does
# The kit's extraction rules are nominal only, and the sign-off takes their capacitance times 1.12 at the slow corner
# and 0.88 at the fast one, with the kit's cut resistances. Extraction in a session of several corners annotates only
# the first, so each corner's wires are written and read back into every mode's scene.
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

# Lift and set again the functional mode's constants
# The sign-off holds slew, capacitance and fanout on every net, also those that a mode holds constant, such as
# bist_mode's net to the macros' BIST enables. The electrical counts and repair lift the functional constants, so the
# functional scenes see every net, while the other modes keep theirs.
proc lift_constants {} {
    set_mode func
    unset_case_analysis $::mode_pins
}
proc set_constants {} {
    set_mode func
    set_case_analysis 0 $::mode_pins
}

# Count what the change must mend
# Setup is read at the slow corner and hold at the fast one, in every mode.
proc misses {hold_margin} {
    set count 0
    foreach mode $::modes {
        set setup [worst_slack -max -scene ${mode}_slow]
        set hold [worst_slack -min -scene ${mode}_fast]
        puts [format "eco: %-7s setup %.3f ns, hold %.3f ns" $mode $setup $hold]
        incr count [expr {($setup < 0) + ($hold < $hold_margin)}]
    }
    lift_constants
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    set_constants
    puts "eco: $slew slew, $capacitance capacitance and $fanout fanout violations"
    expr {$count + $slew + $capacitance + $fanout}
}

extract $out/eco_before

# Read the constraints once the wires are in
# The port delays count from the register whose clock arrival is nearest the mean, chosen when the SDC is read, so
# the wires must be read first, as in the sign-off, or the choice falls on a register up to 30 ps off at the fast corner.
# Each mode keeps both scenes and one reference register, nearest the mean at both corners. A mode for each corner
# was tried, and there the slow modes read after the fast ones lost the reference latency of their port delays, which
# hid 2 ns of setup from the hold repair.
foreach mode $modes {
    read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
}
set mode_pins [get_ports {scan_mode bist_mode scan_en scan_in[*]}]
set count [misses $hold_margin]

# Repair on the routed database only where something is missed
if {$count == 0} {
    puts "eco: nothing to repair"
} else {
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    lift_constants
    repair_design
    set_constants
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement

    # Take the detailed wires off every net whose pins were added, resized or moved
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $changed cells added, resized or moved, rerouting [dict size $touched] nets"
    global_route -end_incremental
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    check_placement
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    check_antennas -report_file $out/eco_antenna.txt
    extract $out/eco_after
    set count [misses $hold_margin]
    puts "eco: $count misses left after repair"
}

# Write the final layout
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "eco: wrote $out/final.odb and $out/final.def"
