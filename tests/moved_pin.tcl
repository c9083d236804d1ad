# Floorplan check fault: a stack pin moved to the north edge

source [file join [file dirname [file normalize [info script]]] ../scripts/read_def.tcl]

# Move stk_valid from the west edge to the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
place_pin -pin_name stk_valid -layer Metal2 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
write_def $::env(FAULT_DEF)
puts "moved_pin: stk_valid moved to the north edge in $::env(FAULT_DEF)"
