# Floorplan check fault: two scan outputs swapped

source [file join [file dirname [file normalize [info script]]] ../scripts/read_def.tcl]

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
