# Kit cut resistances

# Set each cut layer's resistance from the technology LEF
# The platform's setRC.tcl gives the cuts a thousandth of an ohm, so wires extracted after it lose some 20 ohms a via
# against the sign-off's extraction, which takes the kit's values. Run this after setRC.tcl and before extraction.
proc set_kit_cut_resistances {lef} {
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set count 0
    set file [open $lef]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[string match "#*" $line]} {
            continue
        }
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            puts [format "cuts: %s %.2f ohm" $layer $ohms]
            incr count
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $file
    if {$count == 0} {
        error "set_kit_cut_resistances: no cut resistance in $lef"
    }
}
