# dmu clock tree report

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read one corner and the design
# One corner at a time, so that each arrival is that corner's own.
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach macro $macros {
            read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
        }
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        foreach macro $macros {
            read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
        }
    }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/dmu_$::env(MODE).sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Summarize a list of clock pins by their late rising arrival
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            lappend values [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $values]
}
proc summary {label values} {
    if {$values eq ""} {
        puts [format "clock: %-28s none" $label]
        return
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + [lindex $value 0]}]
    }
    lassign [lindex $values 0] low low_pin
    lassign [lindex $values end] high high_pin
    puts [format "clock: %-28s %5d pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $label [llength $values] $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
    puts [format "clock: %-28s earliest %s, latest %s" "" $low_pin $high_pin]
}

# Find the register clock pins that each clock reaches
# A pin can lie on two clocks' trees through the clock mux, so it is taken by the clocks that case analysis lets through.
proc clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Split each clock's register pins into flops and macros
set clock_means {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [clock_pins $name]
    set macro_pins {}
    set flop_pins {}
    foreach pin $pins {
        if {[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]} {
            lappend macro_pins $pin
        } else {
            lappend flop_pins $pin
        }
    }
    set all [arrivals $pins]
    summary "$name $corner all" $all
    summary "$name $corner flops" [arrivals $flop_pins]
    summary "$name $corner macros" [arrivals $macro_pins]
    if {$all ne ""} {
        set sum 0.0
        foreach value $all {
            set sum [expr {$sum + [lindex $value 0]}]
        }
        dict set clock_means $name [expr {$sum / [llength $all]}]
        puts [format "clock: %s %s skew %.3f ns, insertion delay %.3f ns" $name $corner \
            [expr {[lindex $all end 0] - [lindex $all 0 0]}] [expr {$sum / [llength $all]}]]
    }
}

# Report the registers on port paths against their clock's mean
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk cfg_clk}} {
        lappend inputs $port
    }
}
set launch [get_fanin -to [all_outputs] -startpoints_only -only_cells]
set capture [get_fanout -from $inputs -endpoints_only -only_cells]
foreach clock [dict keys $clock_means] {
    set mean [dict get $clock_means $clock]
    set pins {}
    foreach cell [concat $launch $capture] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
            lappend pins $pin
        }
    }
    set own {}
    foreach pin [lsort -unique $pins] {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                lappend own $pin
            }
        }
    }
    set values [arrivals $own]
    summary "$clock $corner port registers" $values
    if {$values ne ""} {
        puts [format "clock: %s %s port registers from %+.3f to %+.3f ns of the mean" $clock $corner \
            [expr {[lindex $values 0 0] - $mean}] [expr {[lindex $values end 0] - $mean}]]
    }
}

# Check the scan_en buffer tree
set block [ord::get_db_block]
set widest 0
set buffers 0
set loads 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr loads
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "clock: scan_en tree has $buffers buffers and $loads loads, largest fanout $widest"
