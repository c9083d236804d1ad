# dmu routed timing report

set out $::env(OUT)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read both corners and the routed design
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend slow_libs $sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
set_mode $mode
define_scene slow -mode $mode -liberty $slow_libs
define_scene fast -mode $mode -liberty $fast_libs
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl

# Extract the routed wires once, in the functional mode, and read them at both corners
# The flow's rules give one nominal set, which the sign-off scales by 1.12 at the slow corner and 0.88 at the fast
# one, with the kit's cut resistances. Extraction in a session of two corners annotates only the first.
if {$mode eq "func"} {
    set_kit_cut_resistances $platform/lef/sg13g2_tech.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_scale.py $out/final.spef $out/final_$corner.spef $factor]
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/final_$corner.spef
}

# Read the constraints once the wires are in, as in the change stage
read_sdc -mode $mode $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc

# Sum the slack of the failing ends at one corner
proc corner_slack {corner delay} {
    set worst INF
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq "INF"} {
        return [list none 0.000]
    }
    list [format %.3f $worst] [format %.3f $total]
}

# Report each corner
foreach corner {slow fast} {
    lassign [corner_slack $corner max] setup setup_total
    lassign [corner_slack $corner min] hold hold_total
    puts [format "final: %-8s %s setup %s ns, tns %s ns, hold %s ns, tns %s ns" $mode $corner $setup $setup_total $hold $hold_total]
}
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/final_setup_$mode.txt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 3 > $out/final_hold_$mode.txt
if {$mode eq "func"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
    report_design_area
}
