# dmu corridor net counts

source [file join [file dirname [file normalize [info script]]] ../scripts/read_def.tcl]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the box of a list of macros
proc macro_box {names} {
    set block [ord::get_db_block]
    set box {}
    foreach name $names {
        set bbox [[$block findInst $name.u_macro] getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}
proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Collect the pin places of every signal net
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set places {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set pins $net $places
}

# Find the unit that drives a net, looking through repair buffers and inverters
proc source_unit {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string first . $name] > 0 || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return [lindex [split $name .] 0]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return buffers
}

# Count the nets from a bank's channel out past its corridor side
proc count_corridor {label west_pair east_pair inner_rows outer_side} {
    upvar pins pins dbu dbu
    set bank [macro_box [concat $west_pair $east_pair]]
    lassign [macro_box [lindex $inner_rows 0]] - first_y0 - first_y1
    lassign [macro_box [lindex $inner_rows 1]] - second_y0 - second_y1
    lassign $bank bank_x0 bank_y0 bank_x1 bank_y1
    set channel [list $bank_x0 [expr {min($first_y1, $second_y1)}] $bank_x1 [expr {max($first_y0, $second_y0)}]]
    lassign [macro_box $west_pair] - - corridor_x0 -
    lassign [macro_box $east_pair] corridor_x1 - - -
    set leaving 0
    set crossing 0
    set drivers [dict create]
    dict for {net places} $pins {
        set in_channel 0
        set outside 0
        set beyond 0
        foreach place $places {
            lassign $place x y
            if {[inside $channel $x $y]} {
                set in_channel 1
            } elseif {![inside $bank $x $y]} {
                set outside 1
                if {($outer_side eq "south" && $y < $bank_y0) || ($outer_side eq "north" && $y > $bank_y1)} {
                    set beyond 1
                }
            }
        }
        incr leaving [expr {$in_channel && $outside}]
        incr crossing [expr {$in_channel && $beyond}]
        if {$in_channel && $beyond} {
            set unit [source_unit $net]
            dict incr drivers [expr {[string match {u_code_[lr][0-3]} $unit] ? "bank wrappers" : $unit}]
        }
    }
    puts [format "corridor %s: %.0f um wide, %d nets leave the channel, %d of them to the %s of the bank" \
        $label [expr {($corridor_x1 - $corridor_x0) / double($dbu)}] $leaving $crossing $outer_side]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $drivers]]
    puts "corridor $label: driven by [join [lmap {unit count} [lrange $ranked 0 11] {string cat $unit " " $count}] {, }]"
}

count_corridor c1 {u_code_l0 u_code_l2} {u_code_l1 u_code_l3} {{u_code_l0 u_code_l1} {u_code_l2 u_code_l3}} south
count_corridor c3 {u_code_r0 u_code_r2} {u_code_r1 u_code_r3} {{u_code_r2 u_code_r3} {u_code_r0 u_code_r1}} north
