# Hold correlation between the change stage and the sign-off

set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set mode $::env(MODE)
set variant $::env(VARIANT)
set endpoints $::env(ENDPOINTS)

# Read both corners' libraries and the routed design
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend slow_libs $sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
if {[info exists ::env(DEF_FILE)]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram/lef/$macro.lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_db $::env(ODB_FILE)
}
set ::clock_tree_built 1

# Build the scenes as the change stage does, or the fast scene alone as the sign-off does
# With split, each corner is a mode of its own. With spef_first, the wires are read before the SDC, as the sign-off
# reads them, so that the mean clock arrival counts them.
set fast_scene ${mode}_fast
set slow_scene ${mode}_slow
set sdc $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
set spef_first [expr {[lsearch $variant spef_first] >= 0}]
if {"fast_only" in $variant} {
    set_mode $mode
    define_scene $fast_scene -mode $mode -liberty $fast_libs
    set reads [list $mode]
} elseif {"eco" in $variant} {
    foreach corner {fast slow} {
        foreach other {func bist shift capture} {
            set_mode ${other}_$corner
            define_scene ${other}_$corner -mode ${other}_$corner -liberty [set ${corner}_libs]
            lappend reads ${other}_$corner
        }
    }
} elseif {"split" in $variant} {
    foreach corner {fast slow} {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [set ${corner}_libs]
    }
    set reads [list ${mode}_fast ${mode}_slow]
} else {
    set_mode $mode
    define_scene $slow_scene -mode $mode -liberty $slow_libs
    define_scene $fast_scene -mode $mode -liberty $fast_libs
    set reads [list $mode]
}
if {!$spef_first} {
    foreach read $reads {
        read_sdc -mode $read $::env(PROJECT_ROOT)/constraints/dmu_[lindex [split $read _] 0].sdc
    }
}
source $platform/setRC.tcl

# Read the wires of each corner
if {"extract" in $variant} {
    source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl
    set_kit_cut_resistances $platform/lef/sg13g2_tech.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        puts [exec python3 $::env(PROJECT_ROOT)/flow/spef_scale.py $out.spef $out.$corner.spef $factor]
    }
    set ::env(FAST_SPEF) $out.fast.spef
    set ::env(SLOW_SPEF) $out.slow.spef
}
if {"eco" in $variant} {
    foreach read $reads {
        read_spef -corner $read [expr {[string match *_fast $read] ? $::env(FAST_SPEF) : $::env(SLOW_SPEF)}]
    }
} else {
    read_spef -corner $fast_scene $::env(FAST_SPEF)
    if {"fast_only" ni $variant} {
        read_spef -corner $slow_scene $::env(SLOW_SPEF)
    }
}
if {$spef_first} {
    foreach read $reads {
        read_sdc -mode $read $::env(PROJECT_ROOT)/constraints/dmu_[lindex [split $read _] 0].sdc
    }
}

# Show each mode's reference pin of the stack inputs
foreach read $reads {
    set_mode $read
    write_sdc $out.$read.sdc
    puts "hold: $read [exec grep -m1 -A3 {reference_pin}  $out.$read.sdc]"
}
puts [format "hold: worst %.4f ns" [worst_slack -min -scene $fast_scene]]
if {$endpoints eq ""} {
    set paths [find_timing_paths -path_delay min -scene $fast_scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set endpoints [join [lrange [lmap path $paths { get_full_name [get_property $path endpoint] }] 0 9] ,]
}
foreach endpoint [split $endpoints ,] {
    set path [find_timing_paths -path_delay min -scene $fast_scene -to [get_pins $endpoint]]
    puts [format "hold: %-45s %.4f" $endpoint [get_property $path slack]]
}
close [open $out w]
foreach endpoint [split $endpoints ,] {
    report_checks -path_delay min -scene $fast_scene -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $out
}

# List every end within 0.2 ns of a hold miss
if {[info exists ::env(DUMP)]} {
    set dump [open $::env(DUMP) w]
    foreach path [find_timing_paths -path_delay min -scene $fast_scene -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.2] {
        puts $dump [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $dump
}
