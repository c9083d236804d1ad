# dmu floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# The outline is 1.3 times as wide as high, with cells and macros filling 52% of it.
set aspect 1.3
set utilization 0.52
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    set core_width [expr {$x1 - $x0}]
    set core_height [expr {$y1 - $y0}]
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Initialize the die and rows
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Keep the south-west corner free for the process monitor
# The square reaches out to the die corner, so no wire passes between it and the die edge either.
# The side counts from the die corner and is rounded up onto the manufacturing grid, so the square stays square
# although the core starts at different margins in x and y, and the supply wires cut at its edges end on the grid.
set keepout [expr {$core_height / 5}]
set grid [$tech getManufacturingGrid]
set keepout_side [expr {int(ceil((max($core_x, $core_y) + $keepout) * $dbu / $grid)) * $grid}]
set keepout_x $keepout_side
set keepout_y $keepout_side
odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
    }
}

# Look up macro sizes
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size u_code_l0.u_macro] code_width code_height
lassign [macro_size u_acc0.u_macro] acc_width acc_height
lassign [macro_size u_cand0.u_macro] cand_width cand_height

# Set the spacing between macros
set halo 20.0
set channel 100.0
set corridor 80.0

# Place the north bank (left camera) with its pins facing the channel
set north_top [expr {$core_height - $halo - $code_height}]
set north_bottom [expr {$north_top - $channel - $code_height}]
set east_column [expr {$halo + $code_width + $corridor}]
set places [list \
    u_code_l0 $halo $north_top R0 \
    u_code_l1 $east_column $north_top R0 \
    u_code_l2 $halo $north_bottom MX \
    u_code_l3 $east_column $north_bottom MX]

# Place the south bank (right camera) beside the keep-out
set south_west [expr {$keepout + $halo}]
set south_top [expr {$halo + $code_height + $channel}]
set south_east_column [expr {$south_west + $code_width + $corridor}]
lappend places \
    u_code_r0 $south_west $halo MX \
    u_code_r1 $south_east_column $halo MX \
    u_code_r2 $south_west $south_top R0 \
    u_code_r3 $south_east_column $south_top R0

# Put the right stacks back to back on the last south macro
set rstack_y [expr {$south_top + $code_height + $halo}]
lappend places u_rstack $south_east_column $rstack_y MX

# Centre the accumulators in the middle band
set band_bottom [expr {$rstack_y + $code_height + $halo}]
set band_top [expr {$north_bottom - $halo}]
set pair_channel [expr {min($channel, $band_top - $band_bottom - 2 * $acc_height)}]
set acc_bottom [expr {($band_bottom + $band_top - 2 * $acc_height - $pair_channel) / 2}]
set cand_x [expr {$core_width - 3 * $halo - $cand_width}]
set acc_x [expr {$cand_x - $channel - $acc_width}]
set channel_middle [expr {$acc_bottom + $acc_height + $pair_channel / 2}]
lappend places \
    u_acc1 $acc_x $acc_bottom MX \
    u_acc0 $acc_x [expr {$acc_bottom + $acc_height + $pair_channel}] R0

# Put the candidates east of them, facing a channel on the same line
lappend places \
    u_cand1 $cand_x [expr {$channel_middle - $pair_channel / 2 - $cand_height}] MX \
    u_cand0 $cand_x [expr {$channel_middle + $pair_channel / 2}] R0

# Check that every macro and its halo fit the core and clear each other
set boxes {}
foreach {name x y orient} $places {
    lassign [macro_size $name.u_macro] width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$x < $halo - 1e-6 || $y < $halo - 1e-6 || [lindex $box 2] > $core_width - $halo + 1e-6 || [lindex $box 3] > $core_height - $halo + 1e-6} {
        error "floorplan: $name at [format {%.1f %.1f} $x $y] with its halo does not fit the core of [format {%.1f x %.1f} $core_width $core_height] um"
    }
    if {$x < $keepout + $halo - 1e-6 && $y < $keepout + $halo - 1e-6} {
        error "floorplan: $name lies in the keep-out"
    }
    foreach {other other_box} $boxes {
        lassign $other_box x0 y0 x1 y1
        if {[lindex $box 0] < $x1 + $halo - 1e-6 && $x0 < [lindex $box 2] + $halo - 1e-6 &&
            [lindex $box 1] < $y1 + $halo - 1e-6 && $y0 < [lindex $box 3] + $halo - 1e-6} {
            error "floorplan: $name and $other are closer than the halo of $halo um"
        }
    }
    lappend boxes $name $box
}

# Place the macros on the placement grid
foreach {name x y orient} $places {
    set inst [$block findInst $name.u_macro]
    set x [expr {round(($core_x + $x) / $site_width) * $site_width}]
    set y [expr {round(($core_y + $y) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-10s %s at %.2f %.2f" $name $orient $x $y]
}

# Block placement in the halos
foreach {name x y orient} $places {
    set box [[$block findInst $name.u_macro] getBBox]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $grow)}] [expr {max([$core yMin], [$box yMin] - $grow)}] \
        [expr {min([$core xMax], [$box xMax] + $grow)}] [expr {min([$core yMax], [$box yMax] + $grow)}]
}

# Spread pins along one edge segment
proc place_edge {names edge from to layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {($to - $from) / double($count + 1)}]
    set index 0
    foreach name $names {
        incr index
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place stack in on the west edge above the keep-out
set stack_pins [concat stk_valid stk_ready stk_camera stk_reread [bus stk_data 64]]
place_edge $stack_pins west [expr {$core_y + $keepout + $halo}] [expr {$core_y + $north_bottom - $halo}] Metal3

# Place depth out on the east edge beside the candidate channel
set depth_pins [concat dep_valid dep_ready [bus dep_data 32]]
set depth_span [expr {4.0 * [llength $depth_pins]}]
set depth_middle [expr {$core_y + $channel_middle}]
place_edge $depth_pins east [expr {$depth_middle - $depth_span / 2}] [expr {$depth_middle + $depth_span / 2}] Metal3

# Place the register port, scan, BIST, clocks and resets on the north edge east of the north bank
set north_pins [concat clk rst_n cfg_clk cfg_rst_n \
    reg_req reg_ack reg_write [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32] \
    scan_mode scan_en [bus scan_in 8] [bus scan_out 8] bist_mode bist_done bist_fail]
set north_from [expr {$core_x + $east_column + $code_width + $halo}]
place_edge $north_pins north $north_from [expr {$core_x + $core_width - $halo}] Metal2
