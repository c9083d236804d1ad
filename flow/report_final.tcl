# dmu routed timing report

set out $::env(OUT)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read both corners and the routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
source $platform/setRC.tcl

# Extract the routed wires once, in the functional mode, and read them at both corners
# The flow's rules give one nominal set, and extraction in a session of two corners annotates only the first.
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}

# Sum the slack of the failing ends at one corner
proc corner_slack {corner delay} {
    set worst INF
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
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
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/final_setup_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/final_hold_$mode.txt
if {$mode eq "func"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
    report_design_area
}
