# dmu metal-only trial on the spare field

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set long_net_um 200.0
set fanout_limit 8

read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell, fill included, and the pins of every signal net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
puts "trial: [dict size $start_cells] cells in the start layout"

# Stop unless every cell keeps its master, place and orientation
# A metal-only change leaves the base layers as they are, so no cell may be added, removed, moved or resized, fill
# included.
proc check_base_layers {step} {
    set block [ord::get_db_block]
    set changed {}
    set seen 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            lappend changed "$name added"
            continue
        }
        incr seen
        if {[lrange [dict get $::start_cells $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
            lappend changed "$name changed"
        }
    }
    set removed [expr {[dict size $::start_cells] - $seen}]
    if {[llength $changed] > 0 || $removed > 0} {
        error "trial: not metal-only after $step: [llength $changed] cells added or changed, $removed removed, first [lindex $changed 0]"
    }
    puts "trial: base layers unchanged after $step"
}

# Measure between cell centres
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc apart {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc um {value} {
    format %.1f [expr {double($value) / $::dbu}]
}

# Count the loads of a net and name its driver's master
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc driver_master {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    [[$driver getInst] getMaster] getName
}
proc has_room {net} {
    expr {$net ne "NULL" && [loads $net] < $::fanout_limit && ![string match sg13g2_tie* [driver_master $net]]}
}

# Trace a clock net back to its port
# Clock gates are followed through CLK and the scan clock mux through its functional input A0.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A A0} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 0} {
        return ""
    }
    [lindex $ports 0] getName
}

# List the design's registers
set registers {}
set is_register [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers $inst
        dict set is_register $inst 1
    }
}
proc nearest_first {insts target} {
    lsort -integer -index 0 [lmap inst $insts { list [apart $inst $target] $inst }]
}

# Centre a point on the register file's flops
set sum_x 0
set sum_y 0
set count 0
foreach inst $registers {
    if {[string match u_regs.* [$inst getName]]} {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set regs_x [expr {$sum_x / $count}]
set regs_y [expr {$sum_y / $count}]
puts "trial: register file's $count flops centred at [um $regs_x] [um $regs_y]"

# Pick the large cluster nearest that point, by its first spare flop
set cluster ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_flop1$} [$inst getName] -> id]} {
        lassign [centre [$block findInst spare_${id}_flop0]] x y
        set distance [expr {abs($x - $regs_x) + abs($y - $regs_y)}]
        if {$cluster eq "" || $distance < $best} {
            set cluster $id
            set best $distance
        }
    }
}
proc spare {id kind} {
    set inst [[ord::get_db_block] findInst spare_${id}_$kind]
    if {$inst eq "NULL"} {
        error "trial: cluster $id has no $kind"
    }
    return $inst
}
set flop [spare $cluster flop0]
set clock_buffer [spare $cluster clkbuf0]
set reset_buffer [spare $cluster rstbuf0]
set enable_buffer [spare $cluster sebuf0]
set gate [spare $cluster nand0]
set big_buffer [spare $cluster bigbuf0]
puts "trial: cluster $cluster, its flop [um $best] um from the register file's centre"

# Pick the far cluster, whose inverter is the nearest one at least the long-net length from the big buffer
set far ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_inv0$} [$inst getName] -> id] && $id ne $cluster} {
        set distance [apart $inst $big_buffer]
        if {$distance >= $long_net_um * $dbu && ($far eq "" || $distance < $far_distance)} {
            set far $id
            set far_distance $distance
        }
    }
}
if {$far eq ""} {
    error "trial: no spare inverter $long_net_um um or more from [$big_buffer getName]"
}
set far_inverter [spare $far inv0]
puts "trial: far cluster $far, its inverter [um $far_distance] um from [$big_buffer getName]"

# Find the nearest buffering clock leaf whose parent net has room
# A spare buffer on the parent of a buffering leaf gives that leaf's polarity and about its delay.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $is_register [$iterm getInst]]} {
            lappend leaves $inst
            break
        }
    }
}
set leaf ""
foreach entry [nearest_first $leaves $clock_buffer] {
    set parent [[[lindex $entry 1] findITerm A] getNet]
    if {[has_room $parent]} {
        set leaf [lindex $entry 1]
        break
    }
}
if {$leaf eq ""} {
    error "trial: no buffering clock leaf with room on its parent net"
}
set clock_port [clock_root $parent]
puts "trial: leaf [$leaf getName] ([[$leaf getMaster] getName]) [um [apart $leaf $clock_buffer]] um away, parent [$parent getName] with [loads $parent] loads, clock $clock_port"

# Keep to the registers of the same clock, so that reset and data paths are timed within one domain
set domain {}
foreach inst $registers {
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $clock_port} {
        lappend domain $inst
    }
}
puts "trial: [llength $domain] of [llength $registers] registers on $clock_port"

# Find the nearest reset net with room
set reset ""
foreach entry [nearest_first $domain $reset_buffer] {
    set net [[[lindex $entry 1] findITerm RESET_B] getNet]
    if {[has_room $net]} {
        set reset $net
        set reset_register [lindex $entry 1]
        break
    }
}

# Find the nearest scan-enable net with room
set enable ""
foreach entry [nearest_first $registers $enable_buffer] {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {[has_room $net]} {
        set enable $net
        set enable_register [lindex $entry 1]
        break
    }
}

# Find the two nearest registers whose outputs have room
set sources {}
foreach entry [nearest_first $domain $gate] {
    set net [[[lindex $entry 1] findITerm Q] getNet]
    if {[has_room $net] && [lsearch -exact [lmap source $sources {lindex $source 1}] $net] < 0} {
        lappend sources [list [lindex $entry 1] $net]
    }
    if {[llength $sources] == 2} {
        break
    }
}
if {$reset eq "" || $enable eq "" || [llength $sources] < 2} {
    error "trial: no reset, scan-enable or data net with room near cluster $cluster"
}

# Use the route's layer settings and let it follow the edits
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# Free the spares that the trial uses
# Their ties keep the mark, because a tie's own pin is not touched when a spare input leaves its net.
set used [list $flop $clock_buffer $reset_buffer $enable_buffer $gate $big_buffer $far_inverter]
foreach inst $used {
    $inst setDoNotTouch 0
}

# Move a pin onto a net, off its tie net if it has one
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    if {[$iterm isOutputSignal]} {
        puts "trial: [$inst getName]/$pin drives [$net getName]"
    } else {
        puts "trial: [$inst getName]/$pin moves from [$old getName] to [$net getName], now [loads $net] loads"
    }
}
proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# Clock the spare flop from the leaf's parent through the spare clock buffer
attach $clock_buffer A $parent
set clock [new_net trial_clock]
$clock setSigType CLOCK
attach $clock_buffer X $clock
attach $flop CLK $clock

# Reset and scan-enable the spare flop through its buffers
attach $reset_buffer A $reset
set flop_reset [new_net trial_reset]
attach $reset_buffer X $flop_reset
attach $flop RESET_B $flop_reset
puts "trial: reset taken beside [$reset_register getName]"
attach $enable_buffer A $enable
set flop_enable [new_net trial_scan_enable]
attach $enable_buffer X $flop_enable
attach $flop SCE $flop_enable
puts "trial: scan enable taken beside [$enable_register getName]"

# Feed the data pin from two registers through the spare gate
attach $gate A [lindex $sources 0 1]
attach $gate B [lindex $sources 1 1]
set data [new_net trial_data]
attach $gate Y $data
attach $flop D $data
puts "trial: data from [[lindex $sources 0 0] getName] and [[lindex $sources 1 0] getName]"

# Drive the long net from the spare flop through the big buffer
set flop_output [new_net trial_flop_q]
attach $flop Q $flop_output
attach $big_buffer A $flop_output
set long_net [new_net trial_long]
attach $big_buffer X $long_net
attach $far_inverter A $long_net

# Check the base layers and save the edits
check_base_layers "the edits"
write_db $out/trial_1_connect.odb

# Take the wires off every net whose pins changed
set changed {}
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        continue
    }
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
puts "trial: [llength $changed] nets changed, wires taken off $taken"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/trial_congestion.rpt
detailed_route -output_drc $out/trial_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set antenna_violations [check_antennas -report_file $out/trial_antenna.txt]
puts "trial: $antenna_violations antenna violations after routing"
check_base_layers "routing"

# Report the wire of each changed net by layer
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 0 {}]
    }
    set layers [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            dict incr layers [[$shape getTechLayer] getName] $length
        }
    }
    list [$wire getLength] [lmap layer [lsort -dictionary [dict keys $layers]] { format "%s %s" $layer [um [dict get $layers $layer]] }]
}
foreach name [lsort $changed] {
    lassign [wire_layers [$block findNet $name]] length layers
    puts "trial: $name [um $length] um routed ([join $layers {, }])"
}
lassign [wire_layers $long_net] length layers
if {$length == 0} {
    error "trial: [$long_net getName] has no wire"
}
puts "trial: long net [$long_net getName] [um $length] um routed, its cells [um $far_distance] um apart"
write_db $out/trial_2_route.odb

# Mark the used spares dont_touch again
# The cells of a metal-only change are frozen, and a later repair must neither size nor sweep them, the far
# inverter with its open output least of all.
foreach inst $used {
    $inst setDoNotTouch 1
}
write_db $out/trial.odb
write_def $out/trial.def
write_verilog $out/trial.v
puts "trial: wrote $out/trial.odb and $out/trial.def"
