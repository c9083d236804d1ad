# Floorplan check fault: a scan-out gate enabled by inverted scan_mode

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Put an inverter ahead of the enable of scan_out_gate_0
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
set enable [$gate findITerm B]
set enable_net [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] inverted_gate_fault]
$inverter setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
$inverter setPlacementStatus PLACED
set inverted_net [odb::dbNet_create $block inverted_gate_fault_net]
$enable disconnect
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $inverted_net
$enable connect $inverted_net
write_def $::env(FAULT_DEF)
puts "inverted_gate: scan_out_gate_0 enabled by inverted scan_mode in $::env(FAULT_DEF)"
