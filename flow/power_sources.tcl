# dmu supply tap points

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Collect the TopMetal1 straps of a supply net
proc straps {net_name} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    return $boxes
}

# Put a point on the strap nearest each tap
# The chip feeds each rail at the north edge's quarter points and the south edge's thirds, 2 um inside the strap's end.
set taps [list \
    [expr {$die_width / 4}] north [expr {$die_width / 2}] north [expr {3 * $die_width / 4}] north \
    [expr {$die_width / 3}] south [expr {2 * $die_width / 3}] south]
foreach net {VDD VSS} {
    set points {}
    set boxes [straps $net]
    foreach {tap edge} $taps {
        set best {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1) / 2 - $tap)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $box]
            }
        }
        lassign [lindex $best 1] x0 y0 x1 y1
        set y [expr {$edge eq "north" ? $y1 - 2.0 : $y0 + 2.0}]
        lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {($x0 + $x1) / 2}] $y]
        puts [format "power: %s tap at %.2f on the %s edge, strap %.2f to %.2f um wide, %.2f um off the tap" \
            $net $tap $edge $x0 $x1 [lindex $best 0]]
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
puts [format "power: die %.2f x %.2f um" $die_width $die_height]
