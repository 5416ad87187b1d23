# -----------------------------------------------------------------------------
# pre_global_route.tcl
# Routing capacity and partition-edge antenna diodes
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow rast_top global_route.tcl]

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set site  [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set spacing    [expr {2 * $row_height}]

# ===== Spine junction buffers =================================================

# The partitions leave four corridors: the west and east regions, the spine
# and the plain channel. A net from the spine to the south-west corner of the
# die (the partition scan chains, the control read data) has an L-shaped
# Steiner tree whose one leg runs straight across a south partition, so the
# repair after global routing puts buffers inside it, where no row is. Each
# such net gets a buffer at the spine's end, which splits it into a spine leg
# and a west or east region leg that no partition lies across.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        lappend partitions $inst
    }
}
set x_low  [tcl::mathfunc::min {*}[lmap part $partitions {[$part getBBox] xMin}]]
set x_high [tcl::mathfunc::max {*}[lmap part $partitions {[$part getBBox] xMax}]]
set y_middle [expr {([tcl::mathfunc::min {*}[lmap part $partitions {[$part getBBox] yMin}]] + \
                     [tcl::mathfunc::max {*}[lmap part $partitions {[$part getBBox] yMax}]]) / 2}]
set spine_low  [tcl::mathfunc::max {*}[lmap part $partitions {
    expr {[[$part getBBox] yMax] < $y_middle ? [[$part getBBox] yMax] : 0}}]]
set spine_high [tcl::mathfunc::min {*}[lmap part $partitions {
    expr {[[$part getBBox] yMin] > $y_middle ? [[$part getBBox] yMin] : 1e12}}]]
set dbu        [$block getDbUnitsPerMicron]
set margin     [expr {25 * $dbu}]
set junction_y [expr {($spine_low + $spine_high) / 2}]

proc pin_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc crosses_partition {xs ys partitions inset} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach part $partitions {
        set box [$part getBBox]
        if {$x1 > [$box xMin] + $inset && $x0 < [$box xMax] - $inset && \
            $y1 > [$box yMin] + $inset && $y0 < [$box yMax] - $inset} {
            return 1
        }
    }
    return 0
}

set junctions 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }

    # Pins by side, with a port counted as outside the spine
    set xs {}
    set ys {}
    set outer_xs {}
    set driver_in_spine 0
    set spine_loads {}
    set outer_loads {}
    set load_count 0
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
        set in_spine [expr {$x > $x_low && $x < $x_high && $y >= $spine_low - $margin && $y <= $spine_high + $margin}]
        if {!$in_spine} {
            lappend outer_xs $x
        }
        if {[$iterm isOutputSignal]} {
            set driver_in_spine $in_spine
        } else {
            incr load_count
            if {$in_spine} {
                lappend spine_loads $iterm
            } else {
                lappend outer_loads $iterm
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [pin_center $bterm] x y
        lappend xs $x
        lappend ys $y
        lappend outer_xs $x
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr load_count
            lappend outer_loads $bterm
        }
    }
    if {[llength $xs] < 2 || [llength $outer_xs] == 0 || ![crosses_partition $xs $ys $partitions $margin]} {
        continue
    }

    # West or east end of the spine, on the side of the outer pins. A net
    # from one outer region to the other, along the die's edge under the
    # partitions, is taken through both ends and the spine between.
    set west_x [expr {$x_low - $margin}]
    set east_x [expr {$x_high + $margin}]
    if {[tcl::mathfunc::max {*}$outer_xs] < $x_low} {
        set junction_x $west_x
    } elseif {[tcl::mathfunc::min {*}$outer_xs] > $x_high} {
        set junction_x $east_x
    } elseif {!$driver_in_spine && [llength $spine_loads] == 0} {
        set driver_x [tcl::mathfunc::min {*}$outer_xs]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_x [lindex [pin_center $iterm] 0]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_x [lindex [pin_center $bterm] 0]
            }
        }
        set first_x  [expr {$driver_x < $x_low ? $west_x : $east_x}]
        set second_x [expr {$driver_x < $x_low ? $east_x : $west_x}]
        # Each buffer goes in right after the net's driver, so the one at the
        # driver's end is inserted first.
        foreach junction_x [list $first_x $second_x] suffix {a b} {
            set location [list [expr {double($junction_x) / $dbu}] [expr {double($junction_y) / $dbu}]]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -location $location \
                -buffer_name spine_junction_${junctions}_$suffix -net_name spine_junction_net_${junctions}_$suffix
        }
        incr junctions
        continue
    } else {
        puts "Net [$net getName] has pins on both sides of the partitions, left as it is"
        continue
    }

    # The buffer drives the loads on the far side from the driver
    set loads [expr {$driver_in_spine ? $outer_loads : $spine_loads}]
    if {[llength $loads] == 0} {
        continue
    }
    set loads [lmap load $loads {
        if {[catch {$load getInst}]} {
            get_ports [$load getName]
        } else {
            get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
        }
    }]
    set location [list [expr {double($junction_x) / $dbu}] [expr {double($junction_y) / $dbu}]]
    set name_args [list -buffer_name spine_junction_$junctions -net_name spine_junction_net_$junctions]
    if {[llength $loads] == $load_count} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -location $location {*}$name_args
    } else {
        insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sg13g2_buf_8 \
            -location $location {*}$name_args
    }
    incr junctions
}
puts "Spine junction buffers: $junctions"

# ===== Partition edge diodes ==================================================

# The partition's abstract carries no antenna data, so the checker sees
# neither the gates behind its inputs nor the diffusion behind its outputs.
# Every net that crosses a partition edge therefore gets a diode of its own
# at the gate it protects: beside the partition pin for an input, and beside
# each top cell that a partition output drives.
source [file join $::env(PROJECT_ROOT) flow common diodes.tcl]

set diodes 0
foreach part $partitions {
    set box [$part getBBox]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]

        # Partition inputs, with the diode across the edge in the spine
        if {[$iterm isInputSignal]} {
            if {[$pin yMin] >= [$box yMax] - $spacing} {
                set y [expr {[$box yMax] + $spacing}]
            } else {
                set y [expr {[$box yMin] - $spacing - $row_height}]
            }
            add_diode $block $diode $net "edge_diode_$diodes" $x $y
            incr diodes
            continue
        }

        # Top gates driven by a partition output
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {$inst eq $part || ![$sink isInputSignal]} {
                continue
            }
            set location [$inst getLocation]
            add_diode $block $diode $net "edge_diode_$diodes" [lindex $location 0] [lindex $location 1]
            incr diodes
        }
    }
}
puts "Partition edge diodes: $diodes"

# ===== Legalization ===========================================================

# The repair after global routing places its buffers on each net's Steiner
# tree. A few trees still cut across a partition, whose area has no rows, and
# the stock search of 500 sites and 100 rows ends inside it (DPL-0036). Every
# later legalization in this session may therefore move a cell as far as half
# a partition, to the nearest row outside it.
if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {2500 200}
        }
        ::stock_detailed_placement {*}$args
    }
}


global_connect
detailed_placement
check_placement -verbose
