# Spare fault: one spare input off its tie net

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Find input A of the first NAND spare of cluster c017
set spare [$block findInst spare_c017_nand0]
if {$spare eq "NULL"} {
    error "open_spare_input: no spare_c017_nand0 in $::env(ODB_FILE)"
}
set pin [$spare findITerm A]
set net [$pin getNet]
if {$net eq "NULL"} {
    error "open_spare_input: spare_c017_nand0/A is on no net already"
}

# Disconnect it, with the spare's dont_touch cleared for the edit and then set again
# The database refuses to disconnect a pin of a dont_touch cell, and the mark is put back so that only the pin differs.
$spare setDoNotTouch 0
$pin disconnect
$spare setDoNotTouch 1
write_db $::env(FAULT_ODB)
puts "open_spare_input: spare_c017_nand0/A taken off [$net getName] in $::env(FAULT_ODB)"
