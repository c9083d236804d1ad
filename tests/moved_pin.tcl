# Floorplan check fault: a stack pin moved to the north edge

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Move stk_valid from the west edge to the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
place_pin -pin_name stk_valid -layer Metal2 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
write_def $::env(FAULT_DEF)
puts "moved_pin: stk_valid moved to the north edge in $::env(FAULT_DEF)"
