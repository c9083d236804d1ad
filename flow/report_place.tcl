# dmu placement report

set results $::env(RESULTS)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read both corners and the placed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $results/3_6_place_repair_timing.odb
set mode $::env(MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report timing in this mode
puts "place: $mode setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "place: $mode hold [sta::format_time [sta::worst_slack_cmd min] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $out/setup_ends_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/setup_paths_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/hold_paths_$mode.txt
if {$mode ne "func"} {
    exit
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Report utilization
report_design_area

# Write the placed layout and netlist
write_def $out/placed.def
write_verilog $out/placed.v
puts "place: wrote $out/placed.def"
