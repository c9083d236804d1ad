# Macro fault: one memory moved onto another

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Move u_code_l1 onto u_code_l0
set target [$block findInst u_code_l0.u_macro]
set moved [$block findInst u_code_l1.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
write_db $::env(FAULT_ODB)
puts "stacked_macro: u_code_l1 moved onto u_code_l0 in $::env(FAULT_ODB)"
