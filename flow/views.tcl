# dmu timing view

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the libraries of one corner
# Load no other corner in the session. With several loaded, the fast model is written with the slow clock-to-output.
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

# Read the routed design and its parasitics
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef -corner $corner $::env(SPEF_FILE)

# Write the model
set lib_file $::env(LIB_FILE)
set cell $::env(CELL)
write_timing_model -corner $corner -library_name ${cell}_$corner -cell_name $cell $lib_file
puts "views: $corner timing model written to $lib_file"

# Report the layout's slack with the port drivers put back
# The netlist check compares its own slack with these figures.
if {[info exists ::env(DRIVER_SDC)]} {
    set channel [open $::env(DRIVER_SDC)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_driving_cell} $line]} {
            eval $line
        }
    }
    close $channel
    foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {get_property $path slack}]
        set slack [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        puts "views: layout func $corner $check $slack"
    }
}
