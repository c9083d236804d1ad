# dmu floorplan and scan check

source [file join [file dirname [file normalize [info script]]] read_def.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG) r]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

# Check outline and utilization
# Rows are cut round the macros and the keep-out, so the core is the die less the flow's margin.
set margin [expr {round([dict get $settings CORE_MARGIN] * $dbu)}]
set die [$block getDieArea]
set core_dx [expr {[$die dx] - 2 * $margin}]
set core_dy [expr {[$die dy] - 2 * $margin}]
set core_width [expr {$core_dx / double($dbu)}]
set core_height [expr {$core_dy / double($dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$used / ($core_dx * double($core_dy))}]
check [expr {abs($core_width / $core_height - 1.3) < 0.02}] [format "core %.0f x %.0f um is 1.3 times as wide as high" $core_width $core_height]
check [expr {$utilization > 0.50 && $utilization < 0.62}] [format "placed utilization %.1f%% lies near the 52%% start" [expr {100 * $utilization}]]

# Check that the keep-out is empty
# The square is a fifth of the die height on a side and starts at the die corner, not at the core's.
set side [expr {round([$die dy] / 5.0)}]
set side_um [expr {$side / double($dbu)}]
set keepout [list [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
proc overlaps {box x0 y0 x1 y1} {
    lassign $box a0 b0 a1 b1
    expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}
set intruders 0
set intruder_names {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
        lappend intruder_names [$inst getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr intruders
                lappend intruder_names "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                incr intruders
                lappend intruder_names "[$net getName] strap on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach name $intruder_names {
    puts "  in the keep-out: $name"
}
check [expr {$intruders == 0}] [format "nothing lies in the keep-out square of %.3f um (%d found)" $side_um $intruders]

# Measure the drawn keep-out at the die corner
# Each shape counts by the shorter of its two sides from the die corner, so a shape that misses the corner counts 0.
proc corner_side {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] > [$die xMin] || [$box yMin] > [$die yMin]} {
        return 0
    }
    expr {min([$box xMax] - [$die xMin], [$box yMax] - [$die yMin])}
}
set drawn [dict create placement 0]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set drawn [$layer getName] 0
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        dict set drawn placement [expr {max([dict get $drawn placement], [corner_side [$blockage getBBox]])}]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[dict exists $drawn $layer]} {
        dict set drawn $layer [expr {max([dict get $drawn $layer], [corner_side $box])}]
    }
}

# Check that the placement blockage and every routing layer's obstruction cover the square
set short {}
dict for {name drawn_side} $drawn {
    if {$drawn_side < $side} {
        lappend short [format "%s %.3f um" $name [expr {$drawn_side / double($dbu)}]]
    }
}
check [expr {[llength $short] == 0}] \
    [format "the keep-out is drawn %.3f um or more on a side, for placement and on every routing layer (short: %s)" \
    $side_um [join $short {, }]]

# Check pin sides
set die [$block getDieArea]
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set north_bank_east [[[$block findInst u_code_l1.u_macro] getBBox] xMax]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [side_of $bterm]
    if {[string match stk_* $name]} {
        set wanted west
    } elseif {[string match dep_* $name]} {
        set wanted east
    } else {
        set wanted north
    }
    if {$side ne $wanted || ($wanted eq "north" && [[$bterm getBBox] xMin] < $north_bank_east)} {
        lappend misplaced "$name ($side)"
    }
}
check [expr {[llength $misplaced] == 0}] "pins lie on their edges, north pins east of the north bank ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Check macro orientations
set wanted_orient {
    u_code_l0 R0 u_code_l1 R0 u_code_l2 MX u_code_l3 MX
    u_code_r0 MX u_code_r1 MX u_code_r2 R0 u_code_r3 R0 u_rstack MX
    u_acc0 R0 u_acc1 MX u_cand0 R0 u_cand1 MX
}
set wrong {}
dict for {name orient} $wanted_orient {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
        lappend wrong $name
    }
}
check [expr {[llength $wrong] == 0}] "macros are fixed in their orientations (wrong: $wrong)"

# Follow a net through buffers and inverters to the scan inputs and scan-out gates it reaches
# Timing repair may rebuild a link as an inverter pair, or invert it and the logic beside it, so each load carries its inversion.
proc chain_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            lappend found [list $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet] $flip]
                }
            }
        }
    }
    return $found
}

# Trace the eight scan chains to their gates
# Spare flops stay off the chains, with their scan pins tied, so they are left out of the count by name.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
set lengths {}
set chain_faults {}
set inverted_links 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        lassign [lindex $loads 0] inst inverted
        incr inverted_links $inverted
        if {[string match scan_out_gate_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]

            # Follow the buffers and inverter pairs that routing and repair add ahead of the pin
            set hops 0
            set flips 0
            while {[llength [$output getBTerms]] == 0 && $hops < 8} {
                set next ""
                foreach load [$output getITerms] {
                    set cell [$load getInst]
                    set master [[$cell getMaster] getName]
                    if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)} $master]} {
                        set next [[lindex [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
                        incr flips [string match sg13g2_inv* $master]
                    }
                }
                if {$next eq ""} {
                    break
                }
                set output $next
                incr hops
            }
            set port [lindex [$output getBTerms] 0]
            if {$port eq "" || [$port getName] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at the wrong port"
            } elseif {$flips % 2} {
                lappend chain_faults "chain $chain reaches its port inverted"
            }
            # Follow the gate's enable back through buffers and inverter pairs to scan_mode
            set gate_input [[$inst findITerm B] getNet]
            set from_scan_mode 0
            set enable_flips 0
            while {$gate_input ne "NULL"} {
                if {[llength [$gate_input getBTerms]] > 0} {
                    set from_scan_mode [expr {[[lindex [$gate_input getBTerms] 0] getName] eq "scan_mode"}]
                    break
                }
                set driver [$gate_input getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                incr enable_flips [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]
                set gate_input [[lindex [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
            }
            if {!$from_scan_mode} {
                lappend chain_faults "chain $chain is not gated by scan_mode"
            } elseif {$enable_flips % 2} {
                lappend chain_faults "chain $chain is gated by inverted scan_mode"
            }
            break
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {[llength $chain_faults] == 0}] "eight chains run from scan_in to gated scan_out ([join $chain_faults {, }])"
check [expr {$longest - $shortest <= 1}] "chains are balanced within one flop ($lengths, $inverted_links inverted links)"
check [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "every scan flop is on a chain ([tcl::mathop::+ {*}$lengths] of $scan_flops[expr {$spare_flops > 0 ? ", $spare_flops spare flops left out" : ""}])"

# Check that routing ends at TopMetal1
set top_layer [$tech findLayer TopMetal2]
set on_top 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] eq $top_layer} {
                incr on_top
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} {
                incr on_top
            }
        }
    }
}
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "TopMetal1" && $on_top == 0}] \
    "signals end at [dict get $settings MAX_ROUTING_LAYER] and nothing is drawn on TopMetal2 ($on_top shapes)"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
