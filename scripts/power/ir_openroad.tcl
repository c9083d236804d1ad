# dmu supply drop in OpenROAD

set ir $::env(IR_DIR)
set out $::env(OUT)

# Read the layout of this build folder, two levels above the drop files (BUILD/power/ir)
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout $::env(LAYOUT_DIR)
} else {
    set layout [file normalize $ir/../../layout]
}

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the routed layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_def $layout/final.def

# Set the supplies by hand, with no Liberty loaded
# The solver adds the default-activity power of every cell that has a Liberty view to the powers set below.
# With the libraries read, that added 226 mW of default-activity power to the 78 mW of the virus.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Take the power of each cell from the virus analysis
# This OpenROAD has no time window on read_vcd, so the powers of the analysis are given cell by cell.
# The layout keeps the bus brackets of register names escaped, as DEF writes them.
set count 0
set total 0.0
set report [open $ir/virus_instances.txt]
while {[gets $report line] >= 0} {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]] && [lindex $line 3] != 0} {
        set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} [lindex $line 4]] -power [lindex $line 3]
        incr count
        set total [expr {$total + [lindex $line 3]}]
    }
}
close $report
puts [format "power: %d cells, %.4f W" $count $total]

# Solve each rail with OpenROAD's own network
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $ir/${net}_sources.csv -voltage_file $out/${net}_voltage.csv
}
