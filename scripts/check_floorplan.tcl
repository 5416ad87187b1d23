# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed partition and flow settings against the floorplan targets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common settings.tcl]

set failures 0
proc failure {text} {
    global failures
    incr failures
    puts "FLOORPLAN FAIL: $text"
}
proc passed {text} {
    puts "FLOORPLAN OK: $text"
}

# ===== Targets ================================================================

# Utilization is met within 2 points. Scan flops are counted when the core is
# sized, and placement repair then adds about 1 point, so a larger miss means
# the core no longer follows the netlist.
set target_utilization 52.0
set utilization_margin 2.0
set sram_master        RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_count         4
set sram_halo          20.0
set read_reach         50.0
set part_chains        4
set top_chains         4
set top_scan_ports     20
set part_pin_layers    {Metal2 Metal4}
set part_top_layer     Metal5
set part_supply_layer  TopMetal1
set supply_share       6.0
set top_top_layer      TopMetal1
set partitions         4

set part_settings [read_settings $::env(PART_SETTINGS)]
set top_settings  [read_settings $::env(TOP_SETTINGS)]

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ===== Utilization ============================================================

set cell_area 0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    failure [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_margin]
} else {
    passed [format "utilization %.1f%% of a %.0f x %.0f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
}

# ===== SRAMs ==================================================================

# North SRAMs are R0 and south ones MX, so all pin edges face the channel.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != $sram_count} {
    failure "[llength $srams] instances of $sram_master, expected $sram_count"
}

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo        [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
    set name   [$sram getName]
    set box    [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted [expr {$middle > $core_middle ? "R0" : "MX"}]
    if {[$sram getOrient] ne $wanted} {
        failure "$name is [$sram getOrient], expected $wanted"
    } else {
        passed "$name is $wanted"
    }

    # Keep-out: a placement blockage over the SRAM and its halo, clipped to
    # the core, and no standard cell inside it
    set keep_lx [expr {max([$core xMin], [$box xMin] - $halo)}]
    set keep_ly [expr {max([$core yMin], [$box yMin] - $halo)}]
    set keep_ux [expr {min([$core xMax], [$box xMax] + $halo)}]
    set keep_uy [expr {min([$core yMax], [$box yMax] + $halo)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $keep_lx && [$area yMin] <= $keep_ly &&
            [$area xMax] >= $keep_ux && [$area yMax] >= $keep_uy} {
            set covered 1
        }
    }
    if {!$covered} {
        failure "$name has no placement blockage over its $sram_halo um halo"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $keep_ux && [$cell xMax] > $keep_lx &&
            [$cell yMin] < $keep_uy && [$cell yMax] > $keep_ly} {
            incr intruders
        }
    }
    if {$intruders} {
        failure "$intruders standard cells inside the keep-out of $name"
    } elseif {$covered} {
        passed "$name keeps $sram_halo um clear"
    }
}

# ===== Read data registers ====================================================

# Each flop that takes an SRAM's A_DOUT lies within 50 um of its pin.
foreach sram $srams {
    set worst 0.0
    set count 0
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                continue
            }
            set box   [[$load getInst] getBBox]
            set reach [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
            set worst [expr {max($worst, $reach)}]
            incr count
        }
    }
    if {$count == 0 || $worst > $read_reach} {
        failure [format "%s: %d read data flops, the farthest %.1f um from its pin" [$sram getName] $count $worst]
    } else {
        passed [format "%s: %d read data flops, the farthest %.1f um from its pin" [$sram getName] $count $worst]
    }
}

# ===== Pins ===================================================================

# Signal pins on the north edge over the stem, on their layers; supply pins
# on TopMetal1 only.
set north_srams [lmap sram $srams {expr {[$sram getOrient] eq "R0" ? $sram : [continue]}}]
set stem_lx [$core xMin]
set stem_ux [$core xMax]
foreach sram $north_srams {
    set box [$sram getBBox]
    if {[$box xMax] <= ([$core xMin] + [$core xMax]) / 2} {
        set stem_lx [expr {max($stem_lx, [$box xMax])}]
    } else {
        set stem_ux [expr {min($stem_ux, [$box xMin])}]
    }
}

set signal_pins 0
set misplaced   0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $part_supply_layer} {
                    failure "supply pin $name has a shape on $layer"
                    incr misplaced
                }
                continue
            }
            if {[$shape yMax] != [$die yMax] || [$shape xMin] < $stem_lx || [$shape xMax] > $stem_ux} {
                failure "pin $name is not on the north edge over the stem"
                incr misplaced
            }
            if {$layer ni $part_pin_layers} {
                failure "pin $name is on $layer"
                incr misplaced
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
        if {![llength [$bterm getBPins]]} {
            failure "pin $name is not placed"
            incr misplaced
        }
    }
}
if {!$misplaced} {
    passed "$signal_pins signal pins on the north edge over the stem, on [join $part_pin_layers /]"
}

# ===== Scan chains ============================================================

# Pins reached from a net through buffers: scan inputs and scan outputs
proc scan_reach {net} {
    set reached {}
    set nets    [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match dft_scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend reached [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $reached
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    failure "$plain_flops flops are not scan flops"
}

set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] \
    {expr {[string match dft_scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set chained [dict create]
set chains  0
foreach scan_in $scan_ins {
    set scan_out [string map {scan_in scan_out} $scan_in]
    set net      [[$block findBTerm $scan_in] getNet]
    set length   0
    set ended    ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set reached [scan_reach $net]
        if {[llength $reached] != 1} {
            failure "chain from $scan_in forks or stops after $length flops ([llength $reached] scan loads)"
            break
        }
        lassign [lindex $reached 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        if {[dict exists $chained [$target getName]]} {
            failure "flop [$target getName] is on two chains"
            break
        }
        dict set chained [$target getName] $scan_in
        incr length
        set net [[$target findITerm Q] getNet]
    }
    if {$ended eq $scan_out} {
        incr chains
        passed "chain $scan_in -> $scan_out holds $length flops"
    } else {
        failure "chain from $scan_in ends at '$ended', not at $scan_out"
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
    failure "$unchained scan flops are on no chain"
}

# Scan enable reaches every scan flop through buffers only
set enable_net [[$block findBTerm dft_scan_en] getNet]
set enabled    [dict create]
set nets       [list $enable_net]
while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set enabled [$inst getName] 1
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
set disabled [llength [lmap flop $scan_flops {expr {[dict exists $enabled $flop] ? [continue] : $flop}}]]
if {$disabled} {
    failure "$disabled scan flops have no scan enable from dft_scan_en"
}

# Chain counts in the settings of both levels
if {$chains != $part_chains || [dict get $part_settings DFT_SCAN_CHAINS] != $part_chains} {
    failure "partition has $chains chains, its settings [dict get $part_settings DFT_SCAN_CHAINS], expected $part_chains"
} else {
    passed "partition has $part_chains chains on all [llength $scan_flops] flops"
}
set top_ports  [dict get $top_settings DFT_SCAN_PORTS]
set top_own    [dict get $top_settings DFT_SCAN_CHAINS]
set part_ports [dict get $part_settings DFT_SCAN_PORTS]
if {![string is integer -strict $top_ports] || ![string is integer -strict $top_own] ||
    $top_ports != $top_scan_ports || $top_own != $top_chains ||
    $partitions * $part_ports + $top_own != $top_ports} {
    failure "top settings give '$top_ports' scan ports and '$top_own' chains of its own, expected $top_scan_ports and $top_chains"
} else {
    passed "top has $top_scan_ports scan ports, $top_chains chains of its own"
}

# ===== Routing layers =========================================================

set part_layer [dict get $part_settings MAX_ROUTING_LAYER]
set top_layer  [dict get $top_settings MAX_ROUTING_LAYER]
if {$part_layer ne $part_top_layer} {
    failure "partition routes signals up to '$part_layer', expected $part_top_layer"
} else {
    passed "partition routes signals up to $part_top_layer"
}

# TopMetal2 carries only the top's power, so no signal routes above TopMetal1.
if {$top_layer ne $top_top_layer} {
    failure "top routes signals up to '$top_layer', expected $top_top_layer"
} else {
    passed "top routes signals up to $top_top_layer, TopMetal2 for power only"
}

# The partition's TopMetal1 straps carry the top's current too, so each net
# covers at least 6% of the layer.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set width 0
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq $part_supply_layer &&
                [$shape getDY] >= [$die dy] / 2} {
                incr width [$shape getDX]
            }
        }
    }
    set share [expr {100.0 * $width / [$die dx]}]
    if {$share < $supply_share} {
        failure [format "%s straps cover %.1f%% of %s, at least %.0f%% needed" [$net getName] $share $part_supply_layer $supply_share]
    } else {
        passed [format "%s straps cover %.1f%% of %s" [$net getName] $share $part_supply_layer]
    }
}

# ===== Verdict ================================================================

if {$failures} {
    puts "FLOORPLAN FAIL: $failures failures in [file tail $::env(FLOORPLAN_ODB)]"
} else {
    puts "FLOORPLAN PASS: [file tail $::env(FLOORPLAN_ODB)]"
}
