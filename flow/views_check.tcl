# dmu hand-off view checks

set views $::env(VIEWS_DIR)
set top_layer $::env(TOP_LAYER)
set corners $::env(CORNERS)
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Read outline, pin count and keep-out from the routed DEF
set channel [open $::env(DEF_FILE)]
set keepout {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_width [expr {($x1 - $x0) / double($dbu)}]
        set die_height [expr {($y1 - $y0) / double($dbu)}]
    } elseif {[regexp {^PINS (\d+)} $line -> def_pins]} {
        continue
    } elseif {[regexp {^\s*- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
        if {$keepout eq {}} {
            set keepout $box
        }
    } elseif {[string match "SPECIALNETS *" $line]} {
        break
    }
}
close $channel
puts [format "views: layout has %d pins, die %.2f x %.2f um, keep-out %.3f x %.3f um" \
    $def_pins $die_width $die_height [lindex $keepout 2] [lindex $keepout 3]]

# Read the LEF
set channel [open $views/dmu.lef]
set lef_pins {}
set supply {}
set obstructions {}
set section ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        continue
    }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set section pin
        dict set lef_pins $pin {}
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {[regexp {^USE (\S+) ;} $line -> use] && $section eq "pin"} {
        dict set lef_pins $pin $use
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "pin" && [dict get $lef_pins $pin] in {POWER GROUND}} {
            dict lappend supply $pin $layer
        }
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $section eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
}
close $channel

# Check pins and outline of the LEF
check {[dict size $lef_pins] == $def_pins} "dmu.lef: [dict size $lef_pins] pins, layout has $def_pins"
check {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} "dmu.lef: size $width x $height um"
foreach {pin use} {VDD POWER VSS GROUND} {
    set layers [lsort -unique [expr {[dict exists $supply $pin] ? [dict get $supply $pin] : {}}]]
    check {[dict exists $lef_pins $pin] && [dict get $lef_pins $pin] eq $use && $layers eq $top_layer} \
        "dmu.lef: supply pin $pin, use [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin] : {none}}], on [join $layers {, }]"
}

# Check the obstructions of the LEF
set obstruction_layers [dict keys $obstructions]
check {[lindex $obstruction_layers end] eq $top_layer} "dmu.lef: obstructions on [join $obstruction_layers {, }]"
set in_keepout {}
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        if {[overlaps $box $keepout]} {
            lappend in_keepout $layer
        }
    }
}
check {[llength $in_keepout] == 0} "dmu.lef: keep-out free of obstructions[expr {[llength $in_keepout] ? " (blocked on [join [lsort -unique $in_keepout] {, }])" : ""}]"

# Read each timing model and its clock-to-output delays from clk
set signal_pins [lsort [dict keys [dict filter $lef_pins script {pin use} {expr {$use ni {POWER GROUND}}}]]]
foreach corner $corners {
    set channel [open $views/dmu_$corner.lib]
    set pins {}
    set supplies {}
    set clock_pins {}
    set related ""
    set type ""
    set arcs 0
    set worst 0.0
    set table ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^pg_pin\("([^"]+)"\)} $line -> pin]} {
            lappend supplies $pin
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
            lappend pins $pin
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
    close $channel
    dict set clock_to_output $corner $worst

    check {[lsort $pins] eq $signal_pins && [lsort $supplies] eq {VDD VSS}} \
        "dmu_$corner.lib: [llength $pins] signal pins as in the LEF, supplies [join $supplies {, }]"
    check {"clk" in $clock_pins && $arcs > 0} \
        "dmu_$corner.lib: clock pins [join $clock_pins {, }], $arcs clock-to-output arcs from clk, longest [format %.3f $worst] ns"
}

# Check that the corners order the clock-to-output delays
if {[dict exists $clock_to_output slow] && [dict exists $clock_to_output fast]} {
    set slow [dict get $clock_to_output slow]
    set fast [dict get $clock_to_output fast]
    set ordered [expr {$fast < $slow}]
    if {[dict exists $clock_to_output typ]} {
        set typ [dict get $clock_to_output typ]
        set ordered [expr {$ordered && $fast < $typ && $typ < $slow}]
    }
    set delays [join [lmap corner $corners {format "%s %.3f" $corner [dict get $clock_to_output $corner]}] {, }]
    check $ordered "clock to output from clk in ns: $delays"
}

# Check the copied views
foreach file [list dmu.gds dmu.v dmu.spef {*}[lmap sdc [glob -directory $views/sdc *.sdc] {file join sdc [file tail $sdc]}]] {
    check {[file size $views/$file] > 0} "$file: [file size $views/$file] bytes"
}

puts "views: $failures failed"
exit [expr {$failures > 0}]
