# Floorplan check fault: two scan outputs swapped

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Swap the nets of scan_out[0] and scan_out[1]
set block [ord::get_db_block]
set first [$block findBTerm "scan_out\[0\]"]
set second [$block findBTerm "scan_out\[1\]"]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_def $::env(FAULT_DEF)
puts "swapped_chain: scan_out\[0\] and scan_out\[1\] swapped in $::env(FAULT_DEF)"
