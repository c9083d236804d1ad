# dmu global route after placement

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
read_sdc $::env(PROJECT_ROOT)/constraints/dmu_func.sdc
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/fastroute.tcl

# Route on the gcell grid and keep a map of what overflows
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# Report timing on the routes
estimate_parasitics -global_routing
puts "groute: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/groute_setup_paths.txt

# Repair setup on the routes and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "groute: after repair, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "groute: after repair, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/groute_repaired_paths.txt

write_db $out/groute.odb
puts "groute: wrote $out/groute.odb"
