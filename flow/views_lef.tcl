# dmu abstract

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set top_layer $::env(TOP_LAYER)
set cell $::env(CELL)
set lef_file $::env(OUT)/$cell.lef

# Write pins and outline
write_abstract_lef -bloat_occupied_layers $lef_file.part
set channel [open $lef_file.part]
set text [read $channel]
close $channel
file delete $lef_file.part

# Name the macro after the view cell
# The layout's top is dmu in both grades, and the 16-lane views carry dmu16 in MACRO, FOREIGN and END.
set layout_cell [$block getName]
foreach {pattern replacement} [list "^MACRO $layout_cell\$" "MACRO $cell" "^(  FOREIGN) $layout_cell " "\\1 $cell "] {
    if {[regsub -all -line $pattern $text $replacement text] != 1} {
        error "views: the abstract has no single line matching $pattern"
    }
}

# Find the keep-out square
set die [$block getDieArea]
set keepout_x [$die xMin]
set keepout_y [$die yMin]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} {
        error "views: obstruction on [[$box getTechLayer] getName] does not start at the die corner"
    }
    set keepout_x [expr {max($keepout_x, [$box xMax])}]
    set keepout_y [expr {max($keepout_y, [$box yMax])}]
}
if {$keepout_x == [$die xMin]} {
    error "views: the layout has no keep-out"
}

# Collect the routing layers up to the grid's top layer
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
    if {[$layer getName] eq $top_layer} {
        break
    }
}

# Replace the obstructions with an L around the keep-out
# The abstract blocks every layer in use over the whole die, and the floorplan's keep-out puts TopMetal2 in use.
# The chip owns TopMetal2 and the process monitor in the square, so both must stay open in the LEF.
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
    error "views: the abstract has no obstructions to replace"
}
proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
set east "[microns $keepout_x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set north "[microns [$die xMin]] [microns $keepout_y] [microns $keepout_x] [microns [$die yMax]]"
set obstructions "\n  OBS\n"
foreach layer $layers {
    append obstructions "    LAYER $layer ;\n      RECT $east ;\n      RECT $north ;\n"
}
append obstructions "  END\nEND $cell\n\nEND LIBRARY\n"
set channel [open $lef_file w]
puts -nonewline $channel "[string range $text 0 $start-1]$obstructions"
close $channel
puts "views: abstract with obstructions on [join $layers {, }] around a keep-out of [microns $keepout_x] x [microns $keepout_y] um"
