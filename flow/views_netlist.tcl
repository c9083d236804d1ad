# dmu netlist, parasitics and constraints views

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set cell $::env(CELL)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the libraries of one corner
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$macro_suffix.lib
}

# Link the netlist view
read_verilog $views/$cell.v
link_design $cell
set cells [llength [get_cells *]]
puts "views: netlist $mode $corner links $cells instances"

# Read the hand-off constraints from their own folder
set ::clock_tree_built 1
read_sdc $views/sdc/dmu_$mode.sdc
puts "views: netlist $mode $corner clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { }]"

# Read the parasitics view and count the driven nets it leaves out
# Unused macro outputs (port A of the two-port macros) drive nets with no load and are listed too, so only loaded nets count.
read_spef -corner $corner $views/$cell.spef
report_parasitic_annotation -report_unannotated > $views/work/annotation_${mode}_$corner.txt
set channel [open $views/work/annotation_${mode}_$corner.txt]
set listed 0
set unannotated 0
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}
close $channel
puts "views: netlist $mode $corner unannotated nets $unannotated, unloaded drivers [expr {$listed - $unannotated}]"

# Report the worst slack
foreach {check delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {get_property $path slack}]
    set slack [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts "views: netlist $mode $corner $check $slack"
}
