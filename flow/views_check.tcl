# dmu hand-off view checks

set views $::env(VIEWS_DIR)
set work $views/work
set cell $::env(CELL)
set lanes $::env(LANES)
set top_layer $::env(TOP_LAYER)
set obstruction_layers $::env(OBS_LAYERS)
set corners $::env(CORNERS)
set modes $::env(MODES)
set tap_offset $::env(TAP_OFFSET)
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc read_file {name} {
    if {![file exists $name]} {
        return ""
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Area covered by a set of boxes, on a grid of their own edges
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc microns {value} {
    expr {round($value * 1000) / 1000.0}
}

# Read die, pins, keep-out and any spare cells from the routed DEF
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set channel [open $::env(DEF_FILE)]
set def_pins {}
set def_spares {}
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
    } elseif {[regexp {^(COMPONENTS|PINS|BLOCKAGES) } $line -> section]} {
        continue
    } elseif {[regexp {^END (COMPONENTS|PINS|BLOCKAGES)} $line]} {
        if {$section eq "BLOCKAGES"} {
            break
        }
        set section ""
    } elseif {$section eq "COMPONENTS" && $spare_list ne "" && [regexp {^\s*- (spare_\S+) (\S+)} $line -> name master]} {
        set place {}
        if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
            set place [list [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $orient]
        }
        dict lappend def_spares $name [list $master {*}$place]
    } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET \S+ .*DIRECTION (\S+)} $line -> pin direction]} {
        continue
    } elseif {$section eq "PINS" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section eq "PINS" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] && $pin ni {VDD VSS}} {
        lassign $shape layer x0 y0 x1 y1
        set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {expr {$value / double($dbu)}}]
        dict set def_pins $pin [list $layer $box $direction $orient]
    } elseif {$section eq "BLOCKAGES" && ![info exists keepout] \
        && [regexp {^\s*- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set keepout [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
    }
}
close $channel
if {![info exists die] || ![info exists keepout] || ![dict size $def_pins]} {
    puts "FAIL views: $::env(DEF_FILE) lacks a die, a keep-out blockage or pins"
    exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1
puts [format "views: %s views of the %s-lane grade, layout has %d signal pins, die %.2f x %.2f um, keep-out %.3f x %.3f um" \
    $cell $lanes [dict size $def_pins] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [lindex $keepout 2] [lindex $keepout 3]]

# Read the LEF
set lef_pins {}
set obstructions {}
set section ""
set width ""
set height ""
set macro_names {}
foreach line [split [read_file $views/$cell.lef] "\n"] {
    if {[regexp {^(MACRO|  FOREIGN|END) (\S+)} $line -> key name] && $name ni {UNITS LIBRARY}} {
        lappend macro_names [string trim $key] $name
    }
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        continue
    }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set section pin
        dict set lef_pins $pin {use "" direction "" shapes {}}
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {$section eq "pin" && [regexp {^(USE|DIRECTION) (\S+) ;} $line -> key value]} {
        dict set lef_pins $pin [string tolower $key] $value
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$section eq "obs"} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } elseif {$section eq "pin"} {
            dict with lef_pins $pin {
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            }
        }
    }
}
set named [lmap {key name} $macro_names {expr {$name eq $cell ? [continue] : $name}}]
check {[llength $macro_names] == 6 && [dict keys $macro_names] eq {MACRO FOREIGN END} && [llength $named] == 0} \
    "$cell.lef: macro named $cell ([expr {[llength $macro_names] ? [join [lmap {key name} $macro_names {list $key $name}] {, }] : "no MACRO line"}])"
check {$width ne "" && abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001} \
    "$cell.lef: size $width x $height um as the die of [file tail $::env(DEF_FILE)]"
set signal_pins [lsort [dict keys [dict filter $lef_pins script {pin data} {expr {[dict get $data use] ni {POWER GROUND}}}]]]
check {$signal_pins eq [lsort [dict keys $def_pins]]} "$cell.lef: [llength $signal_pins] signal pins, layout has [dict size $def_pins]"

# Check each pin's layer, shape, direction and edge against the layout
# The interfaces lie on fixed edges: the stack port west, the depth port east, all others north.
set misplaced {}
set edge_counts {}
foreach pin $signal_pins {
    if {![dict exists $def_pins $pin]} {
        continue
    }
    lassign [dict get $def_pins $pin] def_layer def_box def_direction
    set shapes [dict get $lef_pins $pin shapes]
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    if {[string match stk_* $pin]} {
        set edge west
    } elseif {[string match dep_* $pin]} {
        set edge east
    } else {
        set edge north
    }
    set touches [dict create west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}] \
        north [expr {$y1 == $die_y1}] south [expr {$y0 == $die_y0}]]
    set problems {}
    if {[llength $shapes] != 1 || $layer ne $def_layer} {
        lappend problems "on [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {, }] where the layout has $def_layer"
    }
    if {[lmap value $box {microns $value}] ne [lmap value $def_box {microns $value}]} {
        lappend problems "at ($x0 $y0 $x1 $y1) where the layout has ([join $def_box { }])"
    }
    if {![dict get $touches $edge]} {
        lappend problems "off the $edge edge"
    }
    if {[dict get $lef_pins $pin direction] ne $def_direction} {
        lappend problems "[dict get $lef_pins $pin direction] where the layout has $def_direction"
    }
    if {[overlaps $box $keepout]} {
        lappend problems "in the keep-out"
    }
    if {[llength $problems]} {
        lappend misplaced "$pin [join $problems {, }]"
    } else {
        dict incr edge_counts $edge
    }
}
check {[llength $misplaced] == 0} \
    "$cell.lef: pins on their layers and edges as in the layout ([join [lmap {edge count} $edge_counts {list $count $edge}] {, }])"
foreach problem [lrange $misplaced 0 9] {
    puts "    $problem"
}

# Check the supply pins
foreach {pin use} {VDD POWER VSS GROUND} {
    set layers [expr {[dict exists $lef_pins $pin] ? [lsort -unique [lmap shape [dict get $lef_pins $pin shapes] {lindex $shape 0}]] : {}}]
    set actual [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin use] : "none"}]
    check {$actual eq $use && $layers eq $top_layer} "$cell.lef: supply pin $pin, use $actual, on [join $layers {, }]"
}

# Check that the obstructions cover the die but the keep-out, and leave the chip's layers free
set free_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - ([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
check {[dict keys $obstructions] eq $obstruction_layers} \
    "$cell.lef: obstructions on [join [dict keys $obstructions] {, }], expected [join $obstruction_layers {, }]"
set uncovered {}
set blocked {}
dict for {layer boxes} $obstructions {
    if {abs([union_area $boxes] - $free_area) > 1.0} {
        lappend uncovered $layer
    }
    foreach box $boxes {
        if {[overlaps $box $keepout]} {
            lappend blocked $layer
        }
    }
}
check {[llength $uncovered] == 0} \
    "$cell.lef: obstructions cover the die outside the keep-out[expr {[llength $uncovered] ? " (not on [join $uncovered {, }])" : ""}]"
check {[llength $blocked] == 0} \
    "$cell.lef: keep-out free of obstructions[expr {[llength $blocked] ? " (blocked on [join [lsort -unique $blocked] {, }])" : ""}]"

# Read each timing model
set corner_conditions {slow {1.08 125.0} typ {1.20 25.0} fast {1.32 -40.0}}
foreach corner $corners {
    set lib ${cell}_$corner.lib
    set text [read_file $views/$lib]
    set library ""
    set lib_cells {}
    set pins {}
    set clock_pins {}
    set related ""
    set type ""
    set arcs 0
    set checks 0
    set worst 0.0
    set table ""
    set bus ""
    set buses {}
    set voltage ""
    set temperature ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^library \((\S+)\)} $line -> library]} {
            continue
        } elseif {[regexp {^cell \("?([^")]+)"?\)} $line -> name]} {
            lappend lib_cells $name
        } elseif {[regexp {^nom_voltage : (\S+);} $line -> voltage]} {
            continue
        } elseif {[regexp {^nom_temperature : (\S+);} $line -> temperature]} {
            continue
        } elseif {[regexp {^bus\("([^"]+)"\)} $line -> pin]} {
            set bus $pin
            lappend buses $bus
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
            dict set pins $pin [expr {[string match "$bus\\\[*" $pin] ? [dict get $pins $bus] : ""}]
        } elseif {[regexp {^direction : (\S+);} $line -> direction]} {
            dict set pins $pin [string toupper $direction]
        } elseif {$line eq "clock : true;"} {
            lappend clock_pins $pin
        } elseif {$line eq "timing() \{"} {
            set related ""
            set type ""
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
            continue
        } elseif {[regexp {^timing_type : (\S+);} $line -> type]} {
            if {$related eq "clk" && $type eq "rising_edge"} {
                incr arcs
            } elseif {[string match setup_* $type] || [string match hold_* $type]} {
                incr checks
            }
        } elseif {[regexp {^cell_(rise|fall)\(} $line]} {
            set table [expr {$related eq "clk" && $type eq "rising_edge"}]
        } elseif {$table ne "" && [regexp {^values\("([-0-9.e]+)} $line -> delay]} {
            # Take the delay at the smallest slew and load of each arc
            if {$table} {
                set worst [expr {max($worst, $delay)}]
            }
            set table ""
        }
    }
    foreach bus $buses {
        dict unset pins $bus
    }
    dict set clock_to_output $corner $worst
    lassign [dict get $corner_conditions $corner] nominal_voltage nominal_temperature
    check {$library eq "${cell}_$corner" && $lib_cells eq [list $cell]} \
        "$lib: library [expr {$library eq "" ? "none" : $library}], cell [expr {[llength $lib_cells] ? [join $lib_cells {, }] : "none"}]"
    check {$voltage ne "" && $voltage == $nominal_voltage && $temperature == $nominal_temperature} \
        "$lib: one corner loaded, $voltage V and $temperature C"
    set mismatched [lmap pin $signal_pins {
        expr {[dict exists $pins $pin] && [dict get $pins $pin] eq [dict get $lef_pins $pin direction] ? [continue] : $pin}
    }]
    check {[dict size $pins] == [llength $signal_pins] && [llength $mismatched] == 0} \
        "$lib: [dict size $pins] pins with the LEF's directions[expr {[llength $mismatched] ? " (not [join [lrange $mismatched 0 4] {, }])" : ""}]"
    check {[lsort $clock_pins] eq {cfg_clk clk} && $arcs > 0 && $checks > 0} \
        "$lib: clock pins [join $clock_pins {, }], $checks input checks, $arcs clock-to-output arcs from clk, longest [format %.3f $worst] ns"

    # Compare with the model written without the exceptions that it leaves out
    set bare [read_file $work/bare/$lib]
    set strip {apply {{text} {regsub -all -line {^(/\* generated-by|library \().*$} $text {}}}}
    check {$bare ne "" && [{*}$strip $text] eq [{*}$strip $bare]} \
        "$lib: unchanged when written without the exceptions that end on a pin or clock"
}

# Check that the corners order the clock-to-output delays
set delays [join [lmap corner $corners {format "%s %.3f" $corner [dict get $clock_to_output $corner]}] {, }]
set ordered 1
foreach faster [lrange $corners 1 end] slower [lrange $corners 0 end-1] {
    if {[dict get $clock_to_output $faster] >= [dict get $clock_to_output $slower]} {
        set ordered 0
    }
}
check {$ordered} "clock to output from clk falls from slow to fast: $delays ns"

# Check the netlist's module and ports
set text [read_file $views/$cell.v]
set modules [lmap {match name} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} $text] {set name}]
set ports {}
if {[regexp "module $cell\\s*\\((\[^;\]*)\\);" $text -> header]} {
    set body [string range $text [string first $header $text] [string first endmodule $text]]
    foreach {match direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set ports "$name\[$bit\]" [string toupper $direction]
            }
        } else {
            dict set ports $name [string toupper $direction]
        }
    }
}
set wrong [lmap pin $signal_pins {
    expr {[dict exists $ports $pin] && [dict get $ports $pin] eq [dict get $lef_pins $pin direction] ? [continue] : $pin}
}]
check {$modules eq [list $cell] && [dict size $ports] == [llength $signal_pins] && [llength $wrong] == 0} \
    "$cell.v: module [expr {[llength $modules] ? [join $modules {, }] : "none"}] with [dict size $ports] ports as in the LEF[expr {[llength $wrong] ? " (not [join [lrange $wrong 0 4] {, }])" : ""}]"

# Check the parasitics header
set design none
set spef_ports {}
set section ""
set channel [expr {[file exists $views/$cell.spef] ? [open $views/$cell.spef] : ""}]
while {$channel ne "" && [gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN "([^"]+)"} $line -> design]} {
        continue
    } elseif {[string match "\*D_NET *" $line]} {
        break
    } elseif {[string match "\*PORTS*" $line]} {
        set section ports
    } elseif {$section eq "ports" && [regexp {^(\S+) [IOB]} $line -> port]} {
        lappend spef_ports $port
    } elseif {$line eq ""} {
        set section ""
    }
}
if {$channel ne ""} {
    close $channel
}
check {$design eq $cell && [lsort $spef_ports] eq $signal_pins} "$cell.spef: design $design, [llength $spef_ports] ports as in the LEF"

# Check the netlist and parasitics sessions in every mode
set layout_slack {}
foreach corner $corners {
    foreach line [split [read_file $work/model_$corner.log] "\n"] {
        if {[regexp {^views: layout func (\S+) (setup|hold) (\S+)} $line -> at kind slack]} {
            dict set layout_slack $at $kind $slack
        }
    }
}
foreach log [lsort [glob -nocomplain $work/netlist_*.log]] {
    regexp {netlist_(\w+)_(\w+)\.log$} $log -> mode corner
    set text [read_file $log]
    set slack {}
    foreach {match kind value} [regexp -all -inline -line {^views: netlist \S+ \S+ (setup|hold) (\S+)} $text] {
        dict set slack $kind $value
    }
    set unannotated [expr {[regexp -line {unannotated nets (\d+)} $text -> count] ? $count : "unknown"}]
    set clocks [expr {[regexp -line {^views: netlist \S+ \S+ clocks (.*)$} $text -> names] ? $names : "none"}]
    set expected [expr {$mode in {shift capture} ? "clk" : "cfg_clk clk"}]
    set met [expr {[dict size $slack] == 2 && [string is double [dict get $slack setup]] && [dict get $slack setup] >= 0
        && [string is double [dict get $slack hold]] && [dict get $slack hold] >= 0}]
    check {$unannotated eq "0" && $clocks eq $expected && $met} \
        "$cell.v, $cell.spef and sdc/dmu_$mode.sdc at $corner: clocks $clocks, $unannotated unannotated nets, setup [expr {[dict exists $slack setup] ? [dict get $slack setup] : "none"}] ns, hold [expr {[dict exists $slack hold] ? [dict get $slack hold] : "none"}] ns"
    lappend timed $mode
    if {$mode eq "func"} {
        set same [expr {[dict exists $layout_slack $corner] && [dict size $slack] == 2}]
        foreach kind {setup hold} {
            if {$same && abs([dict get $layout_slack $corner $kind] - [dict get $slack $kind]) > 0.001} {
                set same 0
            }
        }
        check {$same} "$cell.v and $cell.spef at $corner give the routed layout's slack ([expr {[dict exists $layout_slack $corner] ? [dict get $layout_slack $corner] : "none"}])"
    }
}
check {[lsort -unique $timed] eq [lsort $modes]} "netlist sessions in the modes [join [lsort -unique $timed] {, }]"

# Check the constraint views
foreach mode $modes {
    set text [read_file $views/sdc/dmu_$mode.sdc]
    check {[string first "\nset dmu_mode $mode\n" $text] >= 0
        && [string first "\nsource \[file join \[file dirname \[info script\]\] dmu_common.sdc\]\n" $text] >= 0} \
        "sdc/dmu_$mode.sdc: mode $mode, sources dmu_common.sdc beside it"
}
set common [read_file $views/sdc/dmu_common.sdc]
set model [read_file $work/dmu_common.sdc]
set drivers [regexp -all -line {^\s*set_driving_cell} $common]
check {$drivers > 0 && [regexp -all -line {^\s*set_driving_cell} $model] == 0 && [string length $model] > 0} \
    "sdc/dmu_common.sdc keeps $drivers set_driving_cell lines, the models' copy none"

# Check the GDS
set text [read_file $work/gds.log]
check {[regexp -line {^views_gds: 0 failed$} $text] && ![regexp -line {^FAIL} $text]
    && [regexp -line "^PASS $cell.gds: top cells ${cell}(,|\$)" $text]} \
    "$cell.gds: [regexp -all -line {^PASS} $text] checks passed, top cell [expr {[regexp -line {top cells ([^,]+)} $text -> top] ? $top : "unknown"}] ($work/gds.log)"

# Check that each tap point lies between its VDD and VSS straps
set text [read_file $work/power_sources.txt]
set offsets {}
foreach {match net tap edge strap_x0 strap_x1} [regexp -all -inline -line {^power: (\S+) tap at (\S+) on the (\S+) edge, strap (\S+) to (\S+) um wide} $text] {
    dict set centres "$edge $tap" $net [expr {($strap_x0 + $strap_x1) / 2}]
}
set worst_offset ""
if {[info exists centres]} {
    dict for {tap nets} $centres {
        set offset [expr {[dict size $nets] == 2 ? abs(([dict get $nets VDD] + [dict get $nets VSS]) / 2 - [lindex $tap 1]) : 1e9}]
        if {$worst_offset eq "" || $offset > $worst_offset} {
            set worst_offset $offset
        }
    }
}
check {$worst_offset ne "" && [dict size $centres] == 5 && $worst_offset <= $tap_offset} \
    "taps: [expr {[info exists centres] ? [dict size $centres] : 0}] tap points, strap pairs centred within [expr {$worst_offset eq "" ? "none" : [format %.2f $worst_offset]}] um (limit $tap_offset)"

# Read the integration tables and their headings
proc table_rows {block} {
    set lines [split [string trimright $block "\n"] "\n"]
    set spans [regexp -all -inline -indices {=+} [lindex $lines 0]]
    set rows {}
    foreach line $lines {
        if {[string index $line 0] eq "="} {
            continue
        }
        set row {}
        foreach span $spans next [lrange $spans 1 end] {
            set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
            lappend row [string trim [string range $line [lindex $span 0] $last]]
        }
        lappend rows $row
    }
    return [lrange $rows 1 end]
}

set tables {}
set headings {}
set sections {}
foreach block [split [string map {"\n\n" "\f"} [read_file $views/tables.rst]] "\f"] {
    set block [string trim $block]
    if {[regexp {^\.\. rubric:: (.*)$} $block -> heading]} {
        lappend headings $heading
    } elseif {[string index $block 0] eq "="} {
        lappend tables "$block\n"
        lappend sections [expr {[llength $headings] ? ".. rubric:: [lindex $headings end]\n\n$block\n" : "$block\n"}]
    }
}
set grade "``$cell``, the $lanes-lane grade"
if {[info exists ::env(RELEASE)] && $::env(RELEASE) ne ""} {
    append grade " in release $::env(RELEASE)"
}
set named [lmap heading $headings {expr {[string match "* of $grade" $heading] ? [continue] : $heading}}]
check {[llength $headings] == 3 && [llength $tables] == 3 && [llength $named] == 0} \
    "tables.rst: [llength $tables] tables under [llength $headings] headings of $grade[expr {[llength $named] ? " (not [join $named {; }])" : ""}]"

# Check outline and keep-out of the tables against the layout
set outline [expr {[llength $tables] ? [table_rows [lindex $tables 0]] : {}}]
set die_text [format "%.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set keepout_text [format "%.2f x %.2f um at (0, 0)" [expr {[lindex $keepout 2] - [lindex $keepout 0]}] [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]
set listed [dict create {*}[concat {*}[lmap row $outline {lrange $row 0 1}]]]
check {[dict exists $listed Die] && [dict get $listed Die] eq $die_text && [dict exists $listed Keep-out] && [dict get $listed Keep-out] eq $keepout_text} \
    "tables.rst: die [expr {[dict exists $listed Die] ? [dict get $listed Die] : "none"}] and keep-out as in the layout ($die_text)"

# Check the tabulated tap points against the layout's outline
# The chip feeds each rail at the north edge's quarter points and the south edge's thirds, 2 um inside the strap's end.
set width [expr {$die_x1 - $die_x0}]
set expected [list \
    North W/4 [expr {$width / 4}] North W/2 [expr {$width / 2}] North 3W/4 [expr {3 * $width / 4}] \
    South W/3 [expr {$width / 3}] South 2W/3 [expr {2 * $width / 3}]]
set tap_rows [expr {[llength $tables] == 3 ? [table_rows [lindex $tables 2]] : {}}]
set wrong_taps {}
foreach {edge name x} $expected row [concat $tap_rows [lrepeat [expr {max(0, 5 - [llength $tap_rows])}] {}]] {
    if {$edge eq ""} {
        lappend wrong_taps "extra row [join $row { }]"
        continue
    }
    lassign $row row_edge row_name row_x vdd vss
    lassign [split $vdd ,] vdd_x vdd_y
    lassign [split $vss ,] vss_x vss_y
    set y [expr {$edge eq "North" ? $die_y1 - 2.0 : $die_y0 + 2.0}]
    if {$row_edge ne $edge || $row_name ne $name || ![string is double -strict $row_x] || abs($row_x - $x) > 0.01
        || ![string is double -strict $vdd_x] || ![string is double -strict $vss_x] || abs(($vdd_x + $vss_x) / 2 - $x) > $tap_offset
        || ![string is double -strict $vdd_y] || ![string is double -strict $vss_y] || abs($vdd_y - $y) > 0.01 || abs($vss_y - $y) > 0.01} {
        lappend wrong_taps "$edge $name at [format %.2f $x] listed as $row_edge $row_name at $row_x, straps ($vdd) and ($vss)"
    }
}
check {[llength $tap_rows] == 5 && [llength $wrong_taps] == 0} \
    "tables.rst: [llength $tap_rows] tap points at the quarters and thirds of the layout's [format %.2f $width] um width"
foreach problem [lrange $wrong_taps 0 4] {
    puts "    $problem"
}

# Check that the document carries the layout's tables under their headings
set document [read_file $::env(DOC_FILE)]
set stale [lmap section $sections {
    expr {[string first $section $document] >= 0 ? [continue] : [lindex [split $section "\n"] 0]}
}]
check {[llength $sections] == 3 && [llength $stale] == 0} \
    "[file tail $::env(DOC_FILE)]: [expr {[llength $sections] - [llength $stale]}] of [llength $sections] tables as in $views/tables.rst[expr {[llength $stale] ? " (not [join $stale {; }])" : ""}]"

# Check the drop maps and their tables
# Each map keeps its title in a PNG text chunk and each table names its run on its first line, so both can be compared.
proc png_title {name} {
    set channel [open $name rb]
    set title ""
    if {[read $channel 8] eq "\x89PNG\r\n\x1a\n"} {
        while {[binary scan [read $channel 8] Ia4 length kind] == 2 && $kind ne "IEND"} {
            if {$kind eq "tEXt"} {
                lassign [split [read $channel $length] "\0"] keyword text
                if {$keyword eq "Title"} {
                    set title $text
                }
                seek $channel 4 current
            } else {
                seek $channel [expr {$length + 4}] current
            }
        }
    }
    close $channel
    return $title
}

set ir_missing {}
set ir_wrong {}
set ir_runs {}
set ir_counts {png 0 csv 0}
foreach name $::env(IR_FILES) {
    set path $views/ir/$name
    regexp {^(VDD|VSS)_(\w+)\.(png|csv)$} $name -> net map type
    if {![file exists $path]} {
        lappend ir_missing $name
        continue
    }
    dict incr ir_counts $type
    set rows 0
    if {$type eq "png"} {
        set title [png_title $path]
        set layer [dict get {pins {Metal1 cell pins} Metal5 Metal5 TopMetal1 TopMetal1} $map]
        set pattern "^$cell $net drop on $layer at (\\S+ mW) virus power, run (.+)\$"
    } else {
        set channel [open $path]
        gets $channel title
        gets $channel columns
        set rows [expr {[gets $channel row] > 0 && $columns eq "Kind,Layer,X (um),Y (um),Drop (mV),Instance"}]
        close $channel
        set pattern "^# $cell $net drop at (\\S+ mW) virus power, run (.+)\$"
    }
    if {[regexp $pattern $title -> power run] && ($type eq "png" || $rows)} {
        dict lappend ir_runs "$power, run $run" $name
    } else {
        lappend ir_wrong $name
    }
}
set ir_pngs [llength [lsearch -all $::env(IR_FILES) *.png]]
set ir_tables [llength [lsearch -all $::env(IR_FILES) *.csv]]
check {[llength $ir_missing] == 0 && [dict get $ir_counts png] == $ir_pngs && [dict get $ir_counts csv] == $ir_tables} \
    "ir: [dict get $ir_counts png] of $ir_pngs maps and [dict get $ir_counts csv] of $ir_tables tables in $views/ir[expr {[llength $ir_missing] ? " (missing [join $ir_missing {, }])" : ""}]"
set ir_run [expr {[dict size $ir_runs] == 1 ? [lindex [dict keys $ir_runs] 0] : "none"}]
set ir_def [file tail $::env(DEF_FILE)]
check {[llength $ir_wrong] == 0 && [dict size $ir_runs] == 1 && [lindex $ir_run end] eq $ir_def} \
    "ir: maps and tables titled with one run ([expr {[dict size $ir_runs] > 1 ? [join [dict keys $ir_runs] {; }] : $ir_run}]) of the layout's $ir_def[expr {[llength $ir_wrong] ? ", not [join $ir_wrong {, }]" : ""}]"

# Check the spare list against the spare cells of the layout
if {$spare_list ne ""} {
    set lines [split [string trimright [read_file $views/$spare_list] "\n"] "\n"]
    set def_name [file tail $::env(DEF_FILE)]
    check {[regexp {^# .*generated by \S+ from (\S+)\. Do not edit\.$} [lindex $lines 0] -> source] && $source eq $::env(DEF_FILE)
        && [lindex $lines 1] eq "name,master,x_um,y_um,orientation,cluster,kind"} \
        "$spare_list: marked as generated from $::env(DEF_FILE), with its header row"

    set listed {}
    set repeated {}
    set extra {}
    set wrong {}
    set kind_counts {}
    foreach line [lrange $lines 2 end] {
        lassign [split $line ,] name master x y orient cluster kind
        if {[dict exists $listed $name]} {
            lappend repeated $name
            continue
        }
        dict set listed $name 1
        if {![dict exists $def_spares $name]} {
            lappend extra $name
            continue
        }
        dict incr kind_counts $kind
        set placed [lindex [dict get $def_spares $name] 0]
        lassign $placed def_master def_x def_y def_orient
        if {$master ne $def_master || $orient ne $def_orient || ![string is double -strict $x] || ![string is double -strict $y]
            || $def_x eq "" || abs($x - $def_x) > 0.0005 || abs($y - $def_y) > 0.0005
            || ![regexp {^spare_([^_]+)_([a-z]+)\d+$} $name -> name_cluster name_kind] || $cluster ne $name_cluster || $kind ne $name_kind} {
            lappend wrong "$name listed as [join [lrange [split $line ,] 1 end] { }], placed as [join $placed { }]"
        }
    }
    set missing [lmap name [dict keys $def_spares] {expr {[dict exists $listed $name] ? [continue] : $name}}]
    set doubled [lmap {name places} $def_spares {expr {[llength $places] > 1 ? $name : [continue]}}]
    set problems {}
    foreach {label names} [list missing $missing "not in the layout" $extra "listed twice" $repeated "twice in the layout" $doubled] {
        if {[llength $names]} {
            lappend problems "$label [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]"
        }
    }
    if {[llength $wrong]} {
        lappend problems "[llength $wrong] [expr {[llength $wrong] == 1 ? "row differs" : "rows differ"}] from the layout"
    }
    check {[dict size $def_spares] > 0 && [llength $problems] == 0} \
        "$spare_list: [llength [lrange $lines 2 end]] rows for the [dict size $def_spares] spare cells of $def_name, each once with its master, place and orientation[expr {[llength $problems] ? " ([join $problems {; }])" : ""}]"
    foreach problem [lrange $wrong 0 4] {
        puts "    $problem"
    }
    puts "views: $spare_list by kind: [join [lmap kind [lsort [dict keys $kind_counts]] {list [dict get $kind_counts $kind] $kind}] {, }]"
}

puts "views: $failures failed"
exit [expr {$failures > 0}]
