# dmu synthesis

set out_dir $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $env(SYNTH_THREADS)

# Read libraries, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views
# The LEF gives wire loads from the process, because the library's wire-load model more than doubles the netlist.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Bar cells from use
# Scan flops come in by the layout swap, and the clock gate cell only by instantiation.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh* sg13g2_dll*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top dmu]
if {[info exists env(LANES)] && $env(LANES) ne ""} {
    lappend rtl_options -define DMU_LANES=$env(LANES)
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)
set_reset_inputs {rst_n cfg_rst_n}

# Group cells by unit while optimizing across units
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep the instantiated clock gates, an always-open one too
set_dont_touch [get_cells -hierarchical u_cell]

# Build the netlist
synthesize -effort high -stages $out_dir/stages

# Write the results
write_netlist -flat -paths -noattr $out_dir/dmu.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv

# Count cells by unit, buffers, ties and macros aside
set counts [dict create]
set total 0
set aside 0
set netlist [open $out_dir/dmu.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> type name]} {
        continue
    }
    if {[string match sg13g2_buf_* $type] || [string match sg13g2_tie* $type] || [string match RM_* $type]} {
        incr aside
        continue
    }
    set unit dmu
    if {[regexp {^([^.]+)\.} $name -> first]} {
        regsub {\[[0-9]+\]$} $first {} unit
    }
    dict incr counts $unit
    incr total
}
close $netlist
set report [open $out_dir/unit_cells.tsv w]
puts $report "unit\tcells"
foreach unit [lsort [dict keys $counts]] {
    puts $report "$unit\t[dict get $counts $unit]"
}
puts $report "total\t$total"
puts $report "aside\t$aside"
close $report
puts "synthesis: $total cells without buffers, ties and macros, $aside aside"
