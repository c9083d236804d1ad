# Constraints and repair after the clock tree

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(DMU_SDC)

# Repair setup and hold on the propagated clocks
estimate_parasitics -placement
repair_timing_helper

# Spread the clock buffers over the lanes
# The lanes, the window and the selection tree switch every cycle and form the supply hot spot west of the
# accumulators, so each tree buffer there is kept two sites clear of its neighbours.
set block [ord::get_db_block]
set acc [[$block findInst u_acc0.u_macro] getBBox]
set south [[$block findInst u_rstack.u_macro] getBBox]
set north [[$block findInst u_code_l2.u_macro] getBBox]
set spread {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$acc xMin] && $y > [$south yMax] && $y < [$north yMin]} {
        lappend spread [$inst getName]
    }
}
set_placement_padding -instances [get_cells $spread] -left 2 -right 2
puts "post_cts: spread [llength $spread] clock buffers in the hot band"
detailed_placement
