# Floorplan check fault: a keep-out short of the required square

source [file join [file dirname [file normalize [info script]]] ../scripts/read_def.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the blockage and obstructions at the die corner
proc at_corner {box} {
    set die [[ord::get_db_block] getDieArea]
    expr {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]}
}
set blockages [lmap blockage [$block getBlockages] {
    expr {[at_corner [$blockage getBBox]] ? $blockage : [continue]}
}]
set obstructions [lmap obstruction [$block getObstructions] {
    expr {[at_corner [$obstruction getBBox]] ? $obstruction : [continue]}
}]
if {[llength $blockages] == 0 || [llength $obstructions] == 0} {
    error "small_keepout: $::env(DEF_FILE) draws no keep-out at the die corner"
}

# Draw them again as a square of 340 um
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [expr {$x0 + 340 * $dbu}]
set y1 [expr {$y0 + 340 * $dbu}]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach obstruction $obstructions {
    set layer [[$obstruction getBBox] getTechLayer]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
write_def $::env(FAULT_DEF)
puts "small_keepout: [llength $blockages] blockage and [llength $obstructions] obstructions cut to 340 um in $::env(FAULT_DEF)"
