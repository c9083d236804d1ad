# dmu power grid

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the keep-out square at the south-west corner
set keepout_x 0
set keepout_y 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout_x [$box xMax]
        set keepout_y [$box yMax]
    }
}
if {$keepout_x == 0} {
    error "pdn: no keep-out blockage at the die corner"
}

# Trim the rows back to the placement blockages
# Rows reach into the keep-out and into the macros' halos, where no cell may sit. Their rails there would bring via
# stacks beside the macro grids' vias and could have no strap to reach, so each row end inside a blockage is cut back
# to its edge, and a row left narrower than 40 um is dropped. The TopMetal1 straps end 1.64 um above the keep-out,
# so the row whose lower rail lies within 3 um of it is cut back too. Every cell draws its n-well 0.24 um west of its
# own edge, so a row cut at the keep-out starts at least that far east of it, or the wells of its first cells would
# reach into the square.
set well_overhang [expr {round(0.24 * $dbu)}]
set sliver [expr {round(40.0 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set west [$box xMin]
    set east [$box xMax]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set top [$area yMax]
        if {[$area xMin] == [$die xMin] && [$area yMin] == [$die yMin]} {
            incr top $reach
        }
        if {[$area yMin] >= [$box yMax] || $top <= [$box yMin]} {
            continue
        }
        if {$west >= [$area xMin] && $west < [$area xMax]} {
            set west [$area xMax]
        }
        if {$east > [$area xMin] && $east <= [$area xMax]} {
            set east [$area xMin]
        }
    }
    if {$west == [$box xMin] && $east == [$box xMax]} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {int(ceil(($west - [$box xMin]) / double($site_width)))}]
    if {$west == $keepout_x && [$box xMin] + $first * $site_width - $west < $well_overhang} {
        incr first
    }
    set sites [expr {int(floor(($east - [$box xMin]) / double($site_width))) - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x [expr {[$box xMin] + $first * $site_width}]
    odb::dbRow_destroy $row
    incr trimmed
    if {$sites * $site_width >= $sliver} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
}
puts "pdn: trimmed $trimmed rows at the keep-out and the halos"

# Find the hot band of the lanes
# The lanes, the window and the selection tree sit west of the accumulators, between the two code banks.
proc macro_box {name} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set hot_east [lindex [macro_box u_acc0.u_macro] 0]
set hot_south [lindex [macro_box u_rstack.u_macro] 3]
set hot_north [lindex [macro_box u_code_l2.u_macro] 1]
puts [format "pdn: hot band x %.1f to %.1f, y %.1f to %.1f um" $core_x $hot_east $hot_south $hot_north]

# Build the core grid of Metal1 rails, Metal5 straps and TopMetal1 straps
# TopMetal2 belongs to the chip, so the grid ends on TopMetal1 and its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Place TopMetal1 strap pairs centred on each tap point and on a regular pitch between them
# The chip feeds each rail at three points on the north edge (quarters) and two on the south edge (thirds).
set top_width 8.0
set top_spacing 2.0
set top_pitch 64.0
set top_pair [expr {2 * $top_width + $top_spacing}]
set tap_points [list \
    [expr {$die_width / 4}] [expr {$die_width / 2}] [expr {3 * $die_width / 4}] \
    [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]
set top_centres $tap_points

set centre [expr {$core_x + $top_pitch / 2}]
while {$centre < $core_x + $core_width - $top_pair / 2} {
    set clear 1
    foreach tap $tap_points {
        if {abs($centre - $tap) < 0.75 * $top_pitch} {
            set clear 0
        }
    }
    if {$clear} {
        lappend top_centres $centre
    }
    set centre [expr {$centre + $top_pitch}]
}
foreach centre [lsort -real $top_centres] {
    set offset [expr {$centre - $core_x - ($top_width + $top_spacing) / 2}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
        -offset $offset -number_of_straps 1 -starts_with POWER -extend_to_boundary
}

# Place Metal5 strap pairs east to west across the core
# They carry current sideways between the TopMetal1 straps and reach the rails through the stacks at each TopMetal1
# crossing. Each strap lies in the middle of a row, clear of both rails, so the stacks pass beside it. In the hot
# band the pitch is halved.
set m5_width 2.5
set m5_rows 12
set m5_centres {}
set row [expr {$m5_rows / 2}]
while {($row + 2) * $row_height < $core_height} {
    set centre [expr {$core_y + ($row + 0.5) * $row_height}]
    lappend m5_centres $centre
    if {$centre >= $hot_south && $centre < $hot_north} {
        incr row [expr {$m5_rows / 2}]
    } else {
        incr row $m5_rows
    }
}
foreach centre $m5_centres {
    add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] \
        -pitch [expr {$m5_rows * $row_height}] -offset [expr {$centre - $core_y}] -number_of_straps 1 -starts_with POWER
}
puts [format "pdn: %d TopMetal1 pairs, %d Metal5 pairs" [llength $top_centres] [llength $m5_centres]]

# Connect the layers
# The stacks down to the rails are kept two cuts wide, so they block few Metal2 to Metal4 tracks under the wide straps.
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -spacing 3.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
