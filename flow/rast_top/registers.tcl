# -----------------------------------------------------------------------------
# registers.tcl
# Boundary register groups fixed along the data flow
# -----------------------------------------------------------------------------

# The macro placer stops on a fixed standard cell, so this runs after it.
# Fixing the register at each end of a long hop holds the logic between in
# its region, where placement regions made the global placer diverge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

# Flops whose names match one of the patterns, in bus bit order
proc flops_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found [list $name $inst]
                break
            }
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Fix a flop on the row at y, at x snapped down to the site grid
proc fix_flop {flop x y} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
    set x     [expr {[$core xMin] + (($x - [$core xMin]) / $pitch) * $pitch}]
    foreach block_row [$block getRows] {
        if {[lindex [$block_row getOrigin] 1] == $y} {
            $flop setOrient [$block_row getOrient]
        }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
}

# Fixes the flops in a block of rows from y_low upward, spread evenly across
# x_low to x_high, so the buffers of their nets find room between them.
proc place_flop_block {name flops x_low x_high y_low rows} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set width  [[[lindex $flops 0] getMaster] getWidth]
    set count  [llength $flops]
    set across [expr {int(ceil(double($count) / $rows))}]
    set step   [expr {($x_high - $x_low) / $across}]
    if {$step < $width} {
        error "$name: $count flops do not fit in $rows rows"
    }

    set first_row [expr {int(ceil(double($y_low - [$core yMin]) / $height))}]
    set index 0
    foreach flop $flops {
        set row [expr {$first_row + $index / $across}]
        set y   [expr {[$core yMin] + $row * $height}]
        fix_flop $flop [expr {$x_low + ($index % $across) * $step}] $y
        incr index
    }
    puts [format "%s: %d flops in %d rows, x %.1f to %.1f um, y from %.1f um" $name $count $rows \
        [expr {double($x_low) / [$block getDbUnitsPerMicron]}] [expr {double($x_high) / [$block getDbUnitsPerMicron]}] \
        [expr {double([$core yMin] + $first_row * $height) / [$block getDbUnitsPerMicron]}]]
}

# Centre x of the pin of the partition on the flop's D or Q net
proc partition_pin_x {flop partition} {
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq $partition} {
                set box [$other getBBox]
                return [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return {}
}

# Fixes each flop centred on the x of its partition pin. Flops that are
# neighbours in pin order go to successive rows, from first_row on in the
# given direction, so that flops sharing a row stand a flop width apart.
proc place_flops_at_pins {name flops partition first_row direction rows_available} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set pitch  [$site getWidth]

    set entries {}
    set width   0
    foreach flop $flops {
        set x [partition_pin_x $flop $partition]
        if {$x eq ""} {
            error "$name: [$flop getName] reaches no pin of $partition"
        }
        lappend entries [list $x $flop]
        set width [expr {max($width, [[$flop getMaster] getWidth])}]
    }
    set entries [lsort -integer -index 0 $entries]
    set count   [llength $entries]

    for {set rows 1} {$rows <= $rows_available} {incr rows} {
        set apart 1
        for {set index 0} {$index + $rows < $count} {incr index} {
            set gap [expr {[lindex $entries [expr {$index + $rows}] 0] - [lindex $entries $index 0]}]
            if {$gap < $width + $pitch} {
                set apart 0
                break
            }
        }
        if {$apart} {
            break
        }
    }
    if {$rows > $rows_available} {
        error "$name: $count flops do not fit under their pins in $rows_available rows"
    }

    set index 0
    foreach entry $entries {
        lassign $entry pin_x flop
        set row [expr {$first_row + $direction * ($index % $rows)}]
        set y   [expr {[$core yMin] + $row * $height}]
        fix_flop $flop [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
        incr index
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s: %d flops under their pins in %d rows, x %.1f to %.1f um" $name $count $rows \
        [expr {double([lindex $entries 0 0]) / $dbu}] [expr {double([lindex $entries end 0]) / $dbu}]]
}

# ===== Outline ================================================================

set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        dict set boxes [$inst getName] [$inst getBBox]
    }
}
set south_west [dict get $boxes u_part_sw]
set south_east [dict get $boxes u_part_se]
set north_west [dict get $boxes u_part_nw]

set halo         [expr {round(10.0 * $dbu)}]
set spine_bottom [expr {[$south_west yMax] + $halo}]
set spine_top    [expr {[$north_west yMin] - $halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel      [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set row_height   [$site getHeight]
set spine_rows   [expr {($spine_top - $spine_bottom) / $row_height - 1}]
set half_rows    [expr {$spine_rows / 2}]

# ===== Spine register =========================================================

# Each partition's update data, valid and credit bits sit on the side of the
# spine that faces its pins. The east partitions' register is centred on the
# plain channel, near the middle of the partition span, so no hop exceeds
# about 2 mm. The west partitions' flops stand each straight above or below
# the pin it serves, so the bus ends on them from the west and no wire runs
# along the pin row.
set block_width [expr {round(300.0 * $dbu)}]
set spine_parts [dict create 0 {west south} 1 {east south} 2 {west north} 3 {east north}]
set bottom_row  [expr {($spine_bottom - [$core yMin] + $row_height - 1) / $row_height}]
set top_row     [expr {($spine_top - [$core yMin]) / $row_height - 1}]
dict for {part side} $spine_parts {
    lassign $side column row
    set patterns [list [format {u_spine.g_part\[%d\].*} $part]]
    for {set port 0} {$port < 4} {incr port} {
        lappend patterns [format {u_spine.upd_valid_out\[%d\]*} [expr {4 * $part + $port}]]
        lappend patterns [format {u_spine.credit_out\[%d\]*} [expr {4 * $part + $port}]]
    }
    if {$column eq "west"} {
        set first_row [expr {$row eq "south" ? $bottom_row : $top_row}]
        set direction [expr {$row eq "south" ? 1 : -1}]
        set partition [expr {$row eq "south" ? "u_part_sw" : "u_part_nw"}]
        place_flops_at_pins "u_spine part $part" [flops_named $patterns] $partition $first_row $direction \
            [expr {$half_rows - 1}]
    } else {
        set x_low [expr {$channel - $block_width / 2}]
        set y_low [expr {$row eq "south" ? $spine_bottom : $spine_middle + $row_height}]
        place_flop_block "u_spine part $part" [flops_named $patterns] $x_low [expr {$x_low + $block_width}] \
            $y_low [expr {$half_rows - 1}]
    }
}

# Frame start reaches all four partitions on the same edge from the channel.
set flops [flops_named {u_spine.frame_start_out*}]
place_flop_block "u_spine frame start" $flops [expr {$channel - round(10.0 * $dbu)}] \
    [expr {$channel + round(10.0 * $dbu)}] [expr {$spine_middle - $row_height}] 1

# ===== Crossbar output register ===============================================

# At the west end of the spine, so the crossbar stays in the west region.
set flops  [flops_named {u_xbar.g_destination*.valid_q* u_xbar.g_destination*.bank_q*
                         u_xbar.g_destination*.addr_q* u_xbar.g_destination*.weight_q*}]
set x_high [expr {[$south_west xMin] - $halo - round(20.0 * $dbu)}]
set x_low  [expr {$x_high - round(400.0 * $dbu)}]
place_flop_block "u_xbar output" $flops $x_low $x_high $spine_bottom $spine_rows

# ===== Pixel output register ==================================================

# Along the east edge, beside the disp_ pins. The frame return has the whole
# cycle to cross the die, the pixel outputs only what their budget leaves.
set flops  [flops_named {u_frame.disp_data* u_frame.disp_valid* u_frame.disp_last*}]
set x_high [expr {[$core xMax] - round(20.0 * $dbu)}]
set x_low  [expr {$x_high - round(120.0 * $dbu)}]
set rows   [expr {round(360.0 * $dbu) / $row_height}]
place_flop_block "u_frame output" $flops $x_low $x_high [expr {$spine_middle - round(180.0 * $dbu)}] $rows

# ===== Register file ==========================================================

# Left free, the register file's flops followed its configuration outputs
# into the spine, and the status counters' carry chains ran from the west
# region to the spine and back (setup -0.73 ns at u_regs.samples[31]). Its
# flops are fixed in one block below the FIFO SRAM instead, between the front
# end that sends the events and the control port.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        set sram_box [$inst getBBox]
    }
}
set flops      [flops_named {u_regs.*}]
set x_middle   [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
set x_low      [expr {$x_middle - round(175.0 * $dbu)}]
set rows       30
set y_low      [expr {[$sram_box yMin] - round(120.0 * $dbu) - $rows * $row_height}]
place_flop_block "u_regs" $flops $x_low [expr {$x_low + round(350.0 * $dbu)}] $y_low $rows

# ===== Spine keep-out =========================================================

# Metal3 and Metal5 are the only horizontal signal layers across the spine,
# and its west stretch carries about 600 bus wires. The global placer had
# spread about 1,200 cells, most of them crossbar logic, into that stretch,
# and their own nets took the tracks the buses needed. Soft blockages keep the placer out of the
# spine beside the register windows, while the legalizer may still put
# repair and clock buffers there.
set window_margin [expr {round(40.0 * $dbu)}]
set pin_low       [[$block getDieArea] xMax]
set pin_high      0
foreach iterm [[$block findInst u_part_sw] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set box      [$iterm getBBox]
        set pin_low  [expr {min($pin_low, [$box xMin])}]
        set pin_high [expr {max($pin_high, [$box xMax])}]
    }
}
set channel_low  [expr {$channel - $block_width / 2 - $window_margin}]
set channel_high [expr {$channel + $block_width / 2 + $window_margin}]
set spine_spans  [list \
    [$south_west xMin]                     [expr {$pin_low - $window_margin}] \
    [expr {$pin_high + $window_margin}]    $channel_low \
    $channel_high                          [$south_east xMax]]
foreach {x_low x_high} $spine_spans {
    set blockage [odb::dbBlockage_create $block $x_low [$south_west yMax] $x_high [$north_west yMin]]
    $blockage setSoft
    puts [format "Spine keep-out x %.1f to %.1f um" [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
}

# ===== Partition output buffers ===============================================

# A partition's outputs come straight from its flip-flops, whose budget is
# 20 fF, and the spine wire to the first repeater was up to 1,054 um in
# top-route-6. Each output net therefore gets a sg13g2_buf_8 in the first
# free place beside its pin, on the spine side, and is fixed there, so the
# flip-flop drives a short stub and the buffer the spine. The buffer is not
# marked dont-touch, because the resizer then refuses every buffer after it
# on the net (RSZ-3003 at the spine junctions of pre_global_route.tcl).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_width  [$buffer_master getWidth]
set pitch         [$site getWidth]

# Row segments and the cells already fixed on them, by row origin y
set segments [dict create]
foreach block_row [$block getRows] {
    set box [$block_row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_is_free {segments taken x y width} {
    set inside 0
    foreach segment [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}] {
        lassign $segment low high
        if {$x >= $low && $x + $width <= $high} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            return 0
        }
    }
    return 1
}

set reach [expr {round(60.0 * $dbu) / $pitch}]
set part_buffers 0
foreach partition {u_part_sw u_part_se u_part_nw u_part_ne} {
    set box [dict get $boxes $partition]
    if {[$box yMax] < $spine_middle} {
        set first_row $bottom_row
        set direction 1
    } else {
        set first_row $top_row
        set direction -1
    }

    set outputs {}
    foreach iterm [[$block findInst $partition] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend outputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
    }

    foreach entry [lsort -integer -index 0 $outputs] {
        lassign $entry pin_x iterm
        set centre [expr {[$core xMin] + (($pin_x - $buffer_width / 2 - [$core xMin]) / $pitch) * $pitch}]
        set found {}
        for {set row 0} {$row < $half_rows - 1 && $found eq ""} {incr row} {
            set y [expr {[$core yMin] + ($first_row + $direction * $row) * $row_height}]
            for {set step 0} {$step <= $reach && $found eq ""} {incr step} {
                foreach x [list [expr {$centre + $step * $pitch}] [expr {$centre - $step * $pitch}]] {
                    if {[place_is_free $segments $taken $x $y $buffer_width]} {
                        set found [list $x $y]
                        break
                    }
                }
            }
        }
        set pin_name "$partition/[[$iterm getMTerm] getName]"
        if {$found eq ""} {
            error "No free place beside $pin_name for its output buffer"
        }
        lassign $found x y
        set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] \
            -buffer_cell sg13g2_buf_8 -buffer_name part_out_buffer_$part_buffers \
            -net_name part_out_net_$part_buffers]]
        fix_flop $buffer $x $y
        dict lappend taken $y [list $x [expr {$x + $buffer_width}]]
        incr part_buffers
    }
}
puts "Partition output buffers: $part_buffers"
