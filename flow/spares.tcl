# dmu spare-cell field on the routed layout

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set pitch_um [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 150.0}]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}

read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($pitch_um * $dbu)}]

# Choose the kinds of a cluster: name, master, count
# The gates follow the classes that the register file, register port, refinement result stage and depth output use
# (scripts/spare_mix.py), with two of each of the commonest, and-or-invert and inverter. The clock spare is the
# master of most buffered clock leaves. The clusters nearest those units add three flops, buffers for reset and scan
# enable, three gates to keep their gates per flop above the units' own, and a second diode.
set kinds {
    inv sg13g2_inv_1 1
    inv sg13g2_inv_2 1
    buf sg13g2_buf_1 1
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    aoi sg13g2_a21oi_1 1
    aoi sg13g2_a22oi_1 1
    oai sg13g2_o21ai_1 1
    mux sg13g2_mux2_1 1
    xor sg13g2_xor2_1 1
    bigbuf sg13g2_buf_4 1
    clkbuf sg13g2_buf_2 1
    flop sg13g2_sdfrbpq_1 1
    diode sg13g2_antennanp 1
}
set big_kinds {
    flop sg13g2_sdfrbpq_1 3
    rstbuf sg13g2_buf_2 1
    sebuf sg13g2_buf_2 1
    aoi sg13g2_a22oi_1 1
    oai sg13g2_o21ai_1 1
    nand sg13g2_nand2_1 1
    diode sg13g2_antennanp 1
}
set tie_master sg13g2_tielo
set tie_fanout 8
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
foreach {kind master count} [concat $kinds $big_kinds] {
    if {$master in $dont_use || [$db findMaster $master] eq "NULL"} {
        error "spares: $master can't be a spare"
    }
}

# List the units most likely to change, whose registers choose the large clusters
# The refinement's result stage is its selection, offset, result word and pixels in flight.
set change_units {u_regs.* u_reg_port.* u_depth_out.* u_refine.sel2_* u_refine.sel3_* u_refine.sel_ptr* u_refine.select_go*
    u_refine.g_pixel_entry* u_refine.pixel_done* u_refine.out_ptr* u_refine.fin_ptr*}

# Note every start cell and its place, and the pins of every signal net
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "spares: [dict size $start_places] cells in the released layout"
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
set start_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# Find the free area, the core less the hard blockages (macro halos and the keep-out)
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc is_free {x y} {
    lassign $::core_box cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
        return 0
    }
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Move a blocked point off the edge of each box that holds it, nearest first
set edge_step [expr {2 * $dbu}]
proc nearest_free {x y} {
    set tries [list [list $x $y]]
    set best ""
    for {set round 0} {$round < 4 && $best eq ""} {incr round} {
        set next {}
        foreach point $tries {
            lassign $point px py
            if {[is_free $px $py]} {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
                continue
            }
            lassign $::core_box cx0 cy0 cx1 cy1
            set boxes [concat $::blocked]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    lappend next [list [expr {$x0 - $::edge_step}] $py] [list [expr {$x1 + $::edge_step}] $py] \
                        [list $px [expr {$y0 - $::edge_step}]] [list $px [expr {$y1 + $::edge_step}]]
                }
            }
            foreach limit [list [list $cx0 $py] [list $cx1 $py] [list $px $cy0] [list $px $cy1]] {
                lassign $limit lx ly
                if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} {
                    lappend next [list [expr {max($cx0 + $::edge_step, min($cx1 - $::edge_step, $px))}] \
                        [expr {max($cy0 + $::edge_step, min($cy1 - $::edge_step, $py))}]]
                }
            }
        }
        set tries $next
    }
    if {$best eq ""} {
        error "spares: no free point near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    return $best
}

# Find the channels and corridors
# A channel is a free band narrower than the pitch between two blocked boxes, or between one and the core's edge.
# Its points stand a pitch apart along its middle.
set min_band [expr {round(7.56 * $dbu)}]
set bands {}
lassign $core_box cx0 cy0 cx1 cy1
set edges [concat $blocked [list [list $cx0 [expr {$cy0 - 1}] $cx1 $cy0] [list $cx0 $cy1 $cx1 [expr {$cy1 + 1}]] \
    [list [expr {$cx0 - 1}] $cy0 $cx0 $cy1] [list $cx1 $cy0 [expr {$cx1 + 1}] $cy1]]]
foreach a $edges {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $edges {
        lassign $b bx0 by0 bx1 by1
        # b above a, overlapping in x
        set lo [expr {max($ax0, $bx0, $cx0)}]
        set hi [expr {min($ax1, $bx1, $cx1)}]
        set gap [expr {$by0 - $ay1}]
        if {$hi - $lo > $min_band && $gap >= $min_band && $gap < $pitch} {
            lappend bands [list h $lo $ay1 $hi $by0]
        }
        # b right of a, overlapping in y
        set lo [expr {max($ay0, $by0, $cy0)}]
        set hi [expr {min($ay1, $by1, $cy1)}]
        set gap [expr {$bx0 - $ax1}]
        if {$hi - $lo > $min_band && $gap >= $min_band && $gap < $pitch} {
            lappend bands [list v $ax1 $lo $bx0 $hi]
        }
    }
}
set band_points {}
foreach band $bands {
    lassign $band direction x0 y0 x1 y1
    # Skip a band that another box crosses
    set crossed 0
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            set crossed 1
        }
    }
    if {$crossed} {
        continue
    }
    set length [expr {$direction eq "h" ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {max(1, round(double($length) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {round(($i + 0.5) * $length / $count)}]
        if {$direction eq "h"} {
            lappend band_points [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}] channel]
        } else {
            lappend band_points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}] corridor]
        }
    }
    puts [format "spares: %s band %.1f %.1f %.1f %.1f, %d points" [expr {$direction eq "h" ? "channel" : "corridor"}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $count]
}

# Centre a point on the depth output's registers
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match u_depth_out.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {$count == 0} {
    error "spares: no register of the depth output found"
}
set depth_point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] depth_output]
puts [format "spares: depth output's %d registers centred at %.1f %.1f" $count [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]

# Lay the grid, centred on the core
set grid_points {}
set moved_points {}
set nx [expr {int(ceil(double($cx1 - $cx0) / $pitch))}]
set ny [expr {int(ceil(double($cy1 - $cy0) / $pitch))}]
set ox [expr {$cx0 + (($cx1 - $cx0) - ($nx - 1) * $pitch) / 2}]
set oy [expr {$cy0 + (($cy1 - $cy0) - ($ny - 1) * $pitch) / 2}]
for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
        set x [expr {$ox + $i * $pitch}]
        set y [expr {$oy + $j * $pitch}]
        if {[is_free $x $y]} {
            lappend grid_points [list $x $y grid]
        } else {
            lassign [nearest_free $x $y] fx fy
            lappend moved_points [list $fx $fy moved_grid $x $y]
        }
    }
}
puts "spares: grid of $nx x $ny points at [expr {double($pitch) / $dbu}] um, [llength $grid_points] free and [llength $moved_points] on a macro, halo or the keep-out"

# Keep the points in order of need
# The depth output comes first, then the channels and corridors, the free grid points and the moved ones. A point
# nearer than half a pitch to one kept before it is served by that cluster.
set merge [expr {$pitch / 2}]
set points {}
set merged [dict create]
foreach point [concat [list $depth_point] $band_points $grid_points $moved_points] {
    lassign $point x y origin
    set near ""
    foreach kept $points {
        if {abs([lindex $kept 0] - $x) + abs([lindex $kept 1] - $y) < $merge} {
            set near $kept
            break
        }
    }
    if {$near eq ""} {
        lappend points $point
    } else {
        dict incr merged $origin
    }
}
puts "spares: [llength $points] clusters; points served by a nearer cluster: $merged"

# Number the clusters from the south-west, row by row of the grid
set points [lsort -command {apply {{a b} {
    set ra [expr {int(([lindex $a 1] - $::oy + $::pitch / 2) / $::pitch)}]
    set rb [expr {int(([lindex $b 1] - $::oy + $::pitch / 2) / $::pitch)}]
    if {$ra != $rb} { return [expr {$ra - $rb}] }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $points]

# Make the nearest cluster of each of their registers a large one
proc nearest_cluster {x y} {
    set best -1
    set index 0
    foreach point $::points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
set big [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    foreach pattern $change_units {
        if {[string match $pattern $name]} {
            set box [$inst getBBox]
            dict incr big [nearest_cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}
puts "spares: [dict size $big] large clusters nearest the registers of the register file, register port, refinement result stage and depth output"

# Take out the fillers, noting each
proc take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_masters} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    puts "spares: [llength $fillers] fillers taken out"
    return $fillers
}
set fillers [take_fillers]
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# Make each cluster's spares and ties, every input tied low and every output open
set new_cells {}
set clusters {}
set index 0
foreach point $points {
    lassign $point x y origin
    set cluster [format "c%03d" $index]
    set cells {}
    set inputs {}
    set counts [dict create]
    set cluster_kinds $kinds
    if {[dict exists $big $index]} {
        set cluster_kinds [concat $kinds $big_kinds]
    }
    foreach {kind master count} $cluster_kinds {
        for {set n 0} {$n < $count} {incr n} {
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_$kind$number"]
            lappend cells $inst
            if {$kind ne "diode"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
        }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    set per_tie [expr {([llength $inputs] + $ties - 1) / $ties}]
    for {set n 0} {$n < $ties} {incr n} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${cluster}_tie$n"]
        set net [odb::dbNet_create $block "spare_${cluster}_lo$n"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$n * $per_tie}] [expr {($n + 1) * $per_tie - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
    lappend clusters [list $cluster $x $y $origin [dict exists $big $index] $cells [llength $inputs] $ties]
    incr index
}
puts "spares: [llength $new_cells] cells made in [llength $clusters] clusters"
write_db $out/spares_1_cells.odb

# List a wire's shapes: a layer and its box, or a via and its place
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set point [$shape cget -point]
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
                lappend shapes [list $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Add the patches, which the path walk leaves out
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            lassign [$decoder getRect] x0 y0 x1 y1
            lappend shapes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $shapes
}

# Keep the spares from under the port nets' Metal1 and Metal2 wires
# The port wires stay where they are while the tie nets are routed, so a pin under one would have no access.
set margin [expr {round(0.5 * $dbu)}]
set port_blockages {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    foreach item [wire_shapes [$net getWire]] {
        if {[llength $item] == 5 && [[lindex $item 0] getName] in {Metal1 Metal2}} {
            lassign $item layer x0 y0 x1 y1
            lappend port_blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
}
puts "spares: [llength $port_blockages] port wires on Metal1 and Metal2 kept clear"

# Place the spares and ties in the free sites nearest their points, with every start cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach blockage $port_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start_places $name] 3]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    error "spares: $moved start cells moved in legalization"
}
write_db $out/spares_2_place.odb

# Put back every filler that no spare covers, and fill the gaps left
set boxes [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set replaced {}
foreach filler $fillers {
    lassign $filler name master x y orient
    if {[dict exists $boxes $y]} {
        set width [[$db findMaster $master] getWidth]
        set covered 0
        foreach span [dict get $boxes $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend replaced $name
            continue
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
}
filler_placement -prefix SPARES_FILL_ $fill_masters
puts "spares: [llength $replaced] fillers replaced by spares and ties"

# Join every supply pin, the spares' and ties' among them
global_connect
set open_supplies 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "spares: $open_supplies supply pins of spares and ties on no net"
}
write_db $out/spares_3_fill.odb

# Route the tie nets, the only new nets, leaving every wire of a start net in place
set tie_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $start_pins [$net getName]]} {
        lappend tie_nets [$net getName]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $start_pins [$net getName]] && [dict get $start_pins [$net getName]] ne [net_pins $net]} {
        error "spares: start net [$net getName] changed its pins"
    }
}
puts "spares: [llength $tie_nets] tie nets to route"
global_route -end_incremental -congestion_report_file $out/spares_congestion.rpt

# Hold the port nets' wires as special wires while the router runs
# The router moves neighbouring wires to make room for the tie nets, and a moved port wire changes the antenna
# figures of the abstract, which must stay release 1.1's. Special wires are never ripped up.
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -index 0 $held $net] >= 0} {
        continue
    }
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    $wire detach
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        odb::dbSBox_create $swire {*}$item NONE
    }
    lappend held [list $net $wire $swire]
}
puts "spares: [llength $held] port nets held"
detailed_route -output_drc $out/spares_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1

# Give the port nets their own wires back
foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
}
check_antennas -report_file $out/spares_antenna.txt
write_db $out/spares_4_route.odb

# Report each cluster's cells, how far they went from the point, and the count of each kind
set report [open $out/spares_cells.txt w]
set clusters_report [open $out/spares_clusters.txt w]
set kind_counts [dict create]
set far 0
foreach entry $clusters {
    lassign $entry cluster x y origin is_big cells inputs ties
    set reach 0
    foreach inst $cells {
        lassign [$inst getLocation] ix iy
        set reach [expr {max($reach, abs($ix - $x) + abs($iy - $y))}]
        regexp "^spare_${cluster}_(\[a-z\]+)\[0-9\]+$" [$inst getName] -> kind
        dict incr kind_counts $kind
        puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $cluster]
    }
    set far [expr {max($far, $reach)}]
    puts $clusters_report [format "%s %s %.1f %.1f %s %d cells %d inputs %d ties, farthest %.1f um from the point" $cluster $origin \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$is_big ? "large" : "small"}] [llength $cells] $inputs $ties [expr {double($reach) / $dbu}]]
}
close $report
close $clusters_report
puts "spares: cells by kind: $kind_counts"
puts [format "spares: %d cells in %d clusters, %d large; farthest cell %.1f um from its point" [llength $new_cells] [llength $clusters] [dict size $big] [expr {double($far) / $dbu}]]

# Check that no start cell moved or went, other than the fillers that spares replaced
set moved {}
set removed {}
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[lindex $place 1] ne [$inst getLocation] || [lindex $place 2] ne [$inst getOrient]} {
        lappend moved $name
    }
}
set gates_removed [lmap name $removed {
    if {[lindex [dict get $start_places $name] 0] in $fill_masters} continue
    set name
}]
if {[llength $moved] > 0 || [llength $gates_removed] > 0} {
    error "spares: [llength $moved] start cells moved and [llength $gates_removed] removed, first [lindex [concat $moved $gates_removed] 0]"
}
puts "spares: 0 start cells moved, [llength $removed] fillers removed"

# Mark the spares and ties dont_touch as the last edit
# The database refuses to connect or disconnect a pin of a dont_touch cell, and the supply connection skips one, so
# the mark follows the tie nets and supplies. A metal-only change clears it on each spare that it uses.
foreach inst $new_cells {
    $inst setDoNotTouch 1
}
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "spares: wrote $out/final.odb and $out/final.def"
