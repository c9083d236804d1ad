# dmu standard-cell power

set name $::env(ACTIVITY_NAME)
set activity $::env(ACTIVITY_FILE)
set out $::env(OUT)
set root $::env(PROJECT_ROOT)
set layout $::env(LAYOUT_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set scope power_tb/bench/dut

proc fail {message} {
    puts "FAIL power: $message"
    exit 1
}

foreach file [list $activity $::env(SIM_LOG) $layout/final.v $layout/final.spef] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Read the typical corner and the routed netlist
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $layout/final.v
link_design dmu
set ::clock_tree_built 1
read_sdc $root/constraints/dmu_func.sdc
read_spef $layout/final.spef

# Annotate the simulated window
# The dump ends in X at the window's close and runs on to the end of the test, so it is read up to 1 ps before the close.
set log [read [open $::env(SIM_LOG)]]
if {![regexp {power: window opens at (\d+) ps} $log -> begin] || ![regexp {power: window closes at (\d+) ps} $log -> end]} {
    fail "$name: no window in $::env(SIM_LOG)"
}
puts [format "power: %s: reading %s from %.3f to %.3f us" $name [file tail $activity] [expr {$begin / 1e6}] [expr {$end / 1e6}]]
read_vcd -nets -scope $scope -begin_time $begin -end_time [expr {$end - 1}] $activity
report_activity_annotation > $out/${name}_annotation.txt

# Refuse a dump that names too few of the design's pins
# Unannotated pins would take the default activity and hide a wrong scope or a renamed netlist.
set annotation [read [open $out/${name}_annotation.txt]]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
    fail "$name: no VCD count in the annotation report"
}
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    set unannotated 0
}
set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
puts [format "power: %s: %d pins from the dump, %d without (%.1f %%)" $name $annotated $unannotated [expr {100 * $share}]]
if {$share < 0.9} {
    fail "$name: only [format %.1f [expr {100 * $share}]] % of the pins annotated"
}

# Report by group and by memory
report_power -digits 4 > $out/${name}_power.txt
report_power -format json -digits 6 > $out/${name}_power.json
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -digits 4 > $out/${name}_macros.txt
puts [read [open $out/${name}_power.txt]]
