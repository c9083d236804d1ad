# dmu routing

set results $::env(RESULTS)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read both corners and the design with its clock tree
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/dmu_func.sdc
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report timing as a stage line
proc report_stage {label} {
    puts "route: $label, setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns,\
        hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

# Buffer the scan and mode ports that placement left bare
# Port buffering skips inputs under case analysis, and the scan outputs come from the stitch's gates, so these ports
# would drive or be driven by logic straight. The buffer on scan_in also gives the first flop of each chain hold in shift.
# Repair may take buffers out on paths that the functional mode holds constant, so these are kept by dont_touch.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|inv|antenna)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name port_buffer]
        set_dont_touch $buffer
        puts "route: buffered port [$bterm getName] with [get_full_name $buffer]"
    }
}

# Route on the gcell grid
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/route_global_paths.txt

# Repair on the global routes
# Hold is repaired with 0.1 ns in hand, which the SRAM data and address inputs need at the fast corner.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage "global route repaired"

# Stop before the detailed route while the global routes still miss timing
# Global routing itself stops on overflow, since it runs without -allow_congestion.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup < -0.1 || $worst_hold < -0.05} {
    error "route: timing on the global routes misses, setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"
}

# Protect long wires with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
check_antennas -report_file $out/antenna_global.txt

# Fill the rows with plain fill cells
# Decap cells break rule M1.b, so only sg13g2_fill_* is used.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $out/antenna.txt

# Write the routed layout for the change stage
write_db $out/route.odb
puts "route: wrote $out/route.odb"
