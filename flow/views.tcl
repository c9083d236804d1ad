# dmu timing view

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the libraries of one corner
# Load no other corner in the session. With several loaded, the fast model is written with the slow delays.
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

# Read the routed design
read_db $::env(ODB_FILE)
set ::clock_tree_built 1

# Read the functional constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef -corner $corner $::env(SPEF_FILE)

# Write the model
set lib_file $::env(OUT)/dmu_$corner.lib
write_timing_model -corner $corner -library_name dmu_$corner -cell_name dmu $lib_file
puts "views: $corner timing model written to $lib_file"
