# dmu placement report

set results $::env(RESULTS)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set mode $::env(MODE)
set failures 0

proc fail {text} {
    puts "place: FAIL $::mode: $text"
    incr ::failures
}

proc finish {} {
    if {$::failures > 0} {
        puts "place: $::mode has $::failures faults"
        exit 1
    }
    exit
}

# Read both corners and the placed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {$mode eq "func"} {
    file delete $out/placed.def $out/placed.v
}
if {[info exists ::env(PLACED_ODB)]} {
    read_db $::env(PLACED_ODB)
} else {
    read_db $results/3_6_place_repair_timing.odb
}

# Read the constraints and keep what they print
# Every line printed while reading counts as a fault, because a get_ports or get_pins that matches nothing only warns.
if {[info exists ::env(MODE_SDC)]} {
    set sdc_file $::env(MODE_SDC)
} else {
    set sdc_file $::env(PROJECT_ROOT)/constraints/dmu_$mode.sdc
}
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text \n] {
    if {[string trim $line] ne ""} {
        fail "constraints: $line"
    }
}
if {$sdc_status} {
    fail "constraints: read_sdc stopped: $sdc_error"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Report timing in this mode
puts "place: $mode setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "place: $mode hold [sta::format_time [sta::worst_slack_cmd min] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd min] 3] ns"
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $out/setup_ends_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/setup_paths_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $out/hold_paths_$mode.txt

# Collect the gaps in the constraints
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set gaps [dict create]
set announced [dict create]
set section ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count section]} {
        dict set gaps $section {}
        dict set announced $section $count
    } elseif {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
        dict lappend gaps $section $name
    } elseif {[string trim $line] ne ""} {
        fail "check_setup: unread line '$line'"
    }
}
dict for {section names} $gaps {
    if {[llength $names] != [dict get $announced $section]} {
        fail "check_setup: [dict get $announced $section] $section announced, [llength $names] listed"
    }
}

# Judge each gap
# A register whose clock the mode holds constant captures nothing, so its data pins are no endpoints here.
# An endpoint that no untimed path reaches passes too: a scan input fed by such a register, or the enable of
# the BIST clock gate, which scan_en holds open in the scan modes and which only the reset's max delay reaches.
proc path_kinds {args} {
    set kinds {}
    foreach path_end [find_timing_paths {*}$args -unconstrained -path_delay max -group_path_count 1000] {
        lappend kinds [expr {[$path_end is_unconstrained] ? "untimed" : "timed"}]
    }
    return $kinds
}
proc clock_stopped {pin} {
    set clocks 0
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            incr clocks
            if {[sta::pin_sim_logic_value $other] ni {0 1}} {
                return 0
            }
        }
    }
    return [expr {$clocks > 0}]
}
set scan_modes [expr {$mode in {shift capture}}]
set passed [dict create]
dict for {section names} $gaps {
    set faults {}
    foreach name $names {
        switch -- $section {
            "input ports missing set_input_delay" {
                # cfg_clk is no clock in the scan modes, where the clock mux puts its registers on clk.
                set ok [expr {($scan_modes && $name eq "cfg_clk") || "timed" in [path_kinds -from [get_ports $name]]}]
            }
            "output ports missing set_output_delay" {
                set ok [expr {"timed" in [path_kinds -to [get_ports $name]]}]
            }
            "unclocked register/latch pins" {
                set ok [expr {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}}]
            }
            "unconstrained endpoint" -
            "unconstrained endpoints" {
                set port [get_ports -quiet $name]
                if {[llength $port] > 0} {
                    set ok [expr {"untimed" ni [path_kinds -to $port]}]
                } else {
                    set pin [get_pins $name]
                    set ok [expr {[clock_stopped $pin] || "untimed" ni [path_kinds -to $pin]}]
                }
            }
            default {
                set ok 0
            }
        }
        if {$ok} {
            dict incr passed $section
        } else {
            lappend faults $name
        }
    }
    if {[llength $faults] > 0} {
        fail "[llength $faults] $section: [lrange $faults 0 9]"
    }
}
dict for {section count} $passed {
    puts "place: $mode accepted $count $section"
}
if {$mode ne "func"} {
    finish
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Check the macros
# The keep-out is the square that the floorplan blocks on every routing layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set keepouts [lmap obstruction [$block getObstructions] {$obstruction getBBox}]
proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fail "macro $name is off the manufacturing grid of $grid units"
    }
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            fail "macro $name overlaps the keep-out on [[$keepout getTechLayer] getName]"
            break
        }
    }
    foreach other $placed_macros {
        if {[overlap $box [$other getBBox]]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
puts "place: checked [llength $placed_macros] macros"

# Check the supply pins
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    fail "[llength $open_pins] supply pins off VDD and VSS: [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
        fail "check_power_grid on $net: $connected"
    }
}
puts "place: checked $supply_pins supply pins"
if {$failures > 0} {
    finish
}

# Report utilization
report_design_area

# Write the placed layout and netlist
write_def $out/placed.def
write_verilog $out/placed.v
puts "place: wrote $out/placed.def"
