# dmu power grid

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of Metal1 rails and TopMetal1 straps
# TopMetal2 belongs to the chip, so the grid ends on TopMetal1 and its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Place strap pairs on a regular pitch and under each tap point
# The chip feeds each rail at three points on the north edge (quarters) and two on the south edge (thirds).
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set keepout_x [expr {$core_x + [[$block getCoreArea] dy] / double($dbu) / 5}]
set strap_width 6.0
set strap_spacing 2.0
set strap_pitch 100.0
set tap_points [list \
    [expr {$die_width / 4}] [expr {$die_width / 2}] [expr {3 * $die_width / 4}] \
    [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]
set centres $tap_points
for {set centre [expr {$core_x + $strap_pitch / 2}]} {$centre < $core_x + $core_width - $strap_width} {set centre [expr {$centre + $strap_pitch}]} {
    set clear 1
    foreach tap $tap_points {
        if {abs($centre - $tap) < $strap_pitch / 2} {
            set clear 0
        }
    }
    if {$clear} {
        lappend centres $centre
    }
}
foreach centre [lsort -real $centres] {
    set offset [expr {$centre - $core_x - $strap_width - $strap_spacing / 2}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $offset -number_of_straps 1 -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -spacing 3.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
