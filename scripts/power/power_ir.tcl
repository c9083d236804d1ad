# dmu static supply drop

set out $::env(OUT)
set root $::env(PROJECT_ROOT)

set layout $::env(LAYOUT_DIR)
set config $root/$::env(SIGNOFF_CONFIG)

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set supply 1.2

proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

foreach file [list $::env(ACTIVITY_FILE) $::env(SIM_LOG) $layout/final.def $layout/final.spef $config] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Read the routed layout at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $layout/final.def
set ::clock_tree_built 1
read_sdc $root/constraints/dmu_func.sdc
read_spef $layout/final.spef

# Annotate the virus window
set log [read [open $::env(SIM_LOG)]]
if {![regexp {power: window opens at (\d+) ps} $log -> begin] || ![regexp {power: window closes at (\d+) ps} $log -> end]} {
    fail "no window in $::env(SIM_LOG)"
}
read_vcd -nets -scope power_tb/bench/dut -begin_time $begin -end_time [expr {$end - 1}] $::env(ACTIVITY_FILE)
report_power -digits 4 > $out/virus_power.txt
report_power -instances [get_cells *] -digits 6 > $out/virus_instances.txt
puts [read [open $out/virus_power.txt]]

# Write the tap points of each rail as sources
# Each tap is a 6 um square, narrower than the 8 um TopMetal1 strap, so it touches only its own strap.
set toml [read [open $config]]
foreach net {VDD VSS} {
    if {![regexp "\nsources\\.$net = \\\[(\[^\n\]*)\\\]\n" $toml -> list]} {
        fail "no sources.$net in $::env(SIGNOFF_CONFIG)"
    }
    set points [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $list]
    if {[llength $points] != 15} {
        fail "sources.$net holds [expr {[llength $points] / 3}] TopMetal1 points, not 5"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc [open $out/${net}_sources.csv w]
    foreach {match x y} $points {
        puts $vsrc "$x, $y, 6, $volts"
    }
    close $vsrc
}

# Solve each rail and write its network for the layer maps
foreach net {VDD VSS} {
    puts "power: solving $net"
    analyze_power_grid -net $net -vsrc $out/${net}_sources.csv -voltage_file $out/${net}_voltage.csv \
        -error_file $out/${net}_errors.txt -enable_em -em_outfile $out/${net}_current.csv
    write_pg_spice -net $net -vsrc $out/${net}_sources.csv $out/${net}_grid.sp
}
