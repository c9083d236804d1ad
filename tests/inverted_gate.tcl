# Floorplan check fault: a scan-out gate enabled by inverted scan_mode

source [file join [file dirname [file normalize [info script]]] ../scripts/read_def.tcl]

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
