# dmu constraints common to all modes

set scan_modes [expr {$dmu_mode in {shift capture}}]
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
# In scan modes the clock mux puts the cfg_clk registers on clk, so cfg_clk is not timed there.
if {!$scan_modes} {
    create_clock -name cfg_clk -period 33.333 [get_ports cfg_clk]
}

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
switch $dmu_mode {
    func {
        # Hold scan off in functional mode
        set_case_analysis 0 [get_ports scan_mode]
        # Hold memory BIST off in functional mode
        set_case_analysis 0 [get_ports bist_mode]
        # Let the scan flops take their data input in functional mode
        set_case_analysis 0 [get_ports scan_en]
        # scan_in is read only while scan_en is high, and the chip holds it low outside scan
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
    bist {
        # Hold scan off in BIST mode
        set_case_analysis 0 [get_ports scan_mode]
        # Let the BIST controller run the memories
        set_case_analysis 1 [get_ports bist_mode]
        # Let the scan flops take their data input in BIST mode
        set_case_analysis 0 [get_ports scan_en]
        # scan_in is read only while scan_en is high, and the chip holds it low outside scan
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
    shift {
        # Select scan clocking, pin resets and the macro bypass for shift
        set_case_analysis 1 [get_ports scan_mode]
        # Hold memory BIST off in shift mode
        set_case_analysis 0 [get_ports bist_mode]
        # Shift every scan flop from its scan input
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Select scan clocking, pin resets and the macro bypass for capture
        set_case_analysis 1 [get_ports scan_mode]
        # Hold memory BIST off in capture mode
        set_case_analysis 0 [get_ports bist_mode]
        # Leave scan_en free, so that its fall to every scan flop and clock gate is timed as a 16 ns input
    }
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
if {$scan_modes} {
    set register_arrival $clk_arrival
} else {
    set register_arrival [at_mean_arrival cfg_clk]
}

# Stack in
set stack_inputs [get_ports {stk_valid stk_data[*] stk_camera stk_reread}]
set_input_delay {*}$clk_arrival -max 3.7 $stack_inputs
set_input_delay {*}$clk_arrival -min 0.0 $stack_inputs
set_output_delay {*}$clk_arrival -max 3.7 [get_ports stk_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports stk_ready]

# Depth out
set_input_delay {*}$clk_arrival -max 3.3 [get_ports dep_ready]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports dep_ready]
set depth_outputs [get_ports {dep_valid dep_data[*]}]
set_output_delay {*}$clk_arrival -max 3.3 $depth_outputs
set_output_delay {*}$clk_arrival -min 0.0 $depth_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max 15.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 15.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# Scan pins
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -max 16.0 $scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $scan_inputs
set_output_delay {*}$clk_arrival -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[*]}]

# BIST status
# bist_done and bist_fail are static status levels with no port budget, so only their path is bounded.
set_max_delay 8.333 -to [get_ports {bist_done bist_fail}]

# Asynchronous resets
# Both resets assert asynchronously and release through two-stage synchronizers, so each keeps a bound and loses only its hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register handshake crossings
# The request and acknowledge pass two-stage synchronizers and address and data are held until the acknowledge, so one clk period bounds every crossing path.
if {!$scan_modes} {
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}
