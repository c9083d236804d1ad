# dmu integration tables

set dbu 1000
set pins {}

# Read die, keep-out and pins from the routed DEF
set channel [open $::env(DEF_FILE)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
        continue
    } elseif {[regexp {^END (PINS|BLOCKAGES)} $line]} {
        if {$section eq "BLOCKAGES"} {
            break
        }
        set section ""
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
        continue
    } elseif {$section eq "PINS" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "PINS" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> x y] && $pin ni {VDD VSS}} {
        lassign $shape layer x0 y0 x1 y1
        dict set pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    } elseif {$section eq "BLOCKAGES" && ![info exists keepout] \
        && [regexp {^\s*- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set keepout [list $x0 $y0 $x1 $y1]
    }
}
close $channel
lassign $die die_x0 die_y0 die_x1 die_y1

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# Write a table in the document's grid format
proc table {header rows} {
    set widths {}
    foreach row [linsert $rows 0 $header] {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text "$rule\n"
    foreach row [linsert $rows 0 $header] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        append text "[string trimright [join $cells {  }]]\n"
        if {$row eq $header} {
            append text "$rule\n"
        }
    }
    append text "$rule\n"
}

# Group the pins by edge and bus
set groups {}
dict for {pin shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == $die_x0} {
        set edge West
    } elseif {$x1 == $die_x1} {
        set edge East
    } elseif {$y1 == $die_y1} {
        set edge North
    } elseif {$y0 == $die_y0} {
        set edge South
    } else {
        set edge None
    }
    set position [expr {$edge in {West East} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set bus [regsub {\[\d+\]$} $pin {}]
    set bit [expr {[regexp {\[(\d+)\]$} $pin -> bit] ? $bit : ""}]
    dict lappend groups [list $edge $bus $layer] [list $position $bit]
}

# List each edge from its lowest pin
set order {West 0 North 1 East 2 South 3 None 4}
set rows {}
dict for {key positions} $groups {
    lassign $key edge bus layer
    set positions [lsort -integer -index 0 $positions]
    lassign [lindex $positions 0] first first_bit
    lassign [lindex $positions end] last last_bit
    set span [microns $first]
    if {$last != $first} {
        set span "[microns $first] (\[$first_bit\]) to [microns $last] (\[$last_bit\])"
    }
    set name [expr {[llength $positions] > 1 ? "``$bus\[*\]`` ([llength $positions])" : "``$bus``"}]
    lappend rows [list [dict get $order $edge] $first $edge $name $layer $span]
}
set pin_rows {}
foreach row [lsort -index 0 -integer [lsort -index 1 -integer $rows]] {
    lappend pin_rows [lrange $row 2 end]
}

# Read the tap points of each rail
set channel [open $::env(SOURCES_FILE)]
set sources {}
while {[gets $channel line] >= 0} {
    if {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net points]} {
        dict set sources $net [regexp -all -inline {[-0-9.]+, [-0-9.]+} $points]
    }
}
close $channel
set width [expr {($die_x1 - $die_x0) / double($dbu)}]
set height [expr {($die_y1 - $die_y0) / double($dbu)}]
set taps [list \
    North "W/4" [expr {$width / 4}] North "W/2" [expr {$width / 2}] North "3W/4" [expr {3 * $width / 4}] \
    South "W/3" [expr {$width / 3}] South "2W/3" [expr {2 * $width / 3}]]
set tap_rows {}
set index 0
foreach {edge name x} $taps {
    set row [list $edge $name [format %.2f $x]]
    foreach net {VDD VSS} {
        if {![dict exists $sources $net]} {
            error "views: no tap points of $net in $::env(SOURCES_FILE)"
        }
        lassign [split [lindex [dict get $sources $net] $index] ,] strap_x strap_y
        lappend row [format "%.2f, %.2f" $strap_x $strap_y]
    }
    lappend tap_rows $row
    incr index
}

# Count the scan flops of the netlist
# The scan ports give eight chains, cut to equal lengths within one flop. Spare flops stay off the chains with their
# scan pins tied, so they are left out of the count by name.
set channel [open $::env(NETLIST_FILE)]
set text [read $channel]
close $channel
set flops [expr {[regexp -all -line {^\s*sg13g2_sdf\w*\s} $text] - [regexp -all -line {^\s*sg13g2_sdf\w*\s+\\?spare_} $text]}]
set chains 8
set shortest [expr {$flops / $chains}]
set longest [expr {($flops + $chains - 1) / $chains}]
set lengths [expr {$shortest == $longest ? $shortest : "$shortest to $longest"}]

# Write the tables, each under a heading that names the grade and the view cell
set grade "``$::env(CELL)``, the $::env(LANES)-lane grade"
if {[info exists ::env(RELEASE)] && $::env(RELEASE) ne ""} {
    append grade " in release $::env(RELEASE)"
}
set channel [open $::env(OUT_FILE) w]
puts $channel ".. rubric:: Outline of $grade\n"
puts $channel [table {Item Value} [list \
    [list Die "[microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um"] \
    [list Keep-out "[microns [expr {[lindex $keepout 2] - [lindex $keepout 0]}]] x [microns [expr {[lindex $keepout 3] - [lindex $keepout 1]}]] um at (0, 0)"] \
    [list "Scan flops" "$flops in $chains chains of $lengths"]]]
puts $channel ".. rubric:: Signal pins of $grade\n"
puts $channel [table {Edge Pins Layer {Centre along the edge (um)}} $pin_rows]
puts $channel ".. rubric:: Supply taps of $grade\n"
puts -nonewline $channel [table {Edge Tap {Tap x (um)} {VDD strap (x, y)} {VSS strap (x, y)}} $tap_rows]
close $channel
puts "views: tables of [dict size $pins] pins and [llength $tap_rows] taps of $::env(CELL) written to $::env(OUT_FILE)"
