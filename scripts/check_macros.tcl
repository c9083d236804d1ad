# dmu macro placement check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

# Check legal placement
if {[catch {check_placement -verbose} message]} {
    puts "FAIL check_placement: $message"
    incr failures
} else {
    puts "PASS check_placement"
}

# Check that no macros overlap
set core [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $first] getName] [[lindex $macros $second] getName]"
        }
    }
}
if {[llength $overlaps] > 0} {
    puts "FAIL macros overlap: $overlaps"
    incr failures
} else {
    puts "PASS [llength $macros] macros overlap nothing"
}

puts [format "check_macros: core %.2f x %.2f um, %d failed" [expr {[[$block getCoreArea] dx] / double($dbu)}] [expr {[[$block getCoreArea] dy] / double($dbu)}] $failures]
exit [expr {$failures > 0}]
