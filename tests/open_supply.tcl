# Supply fault: one cell's VDD pin left open

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Disconnect VDD of the first standard cell with a supply pin
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock] && [$pin getNet] ne "NULL"} {
        $pin disconnect
        break
    }
}
write_db $::env(FAULT_ODB)
puts "open_supply: VDD of [$inst getName] disconnected in $::env(FAULT_ODB)"
