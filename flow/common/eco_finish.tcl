# -----------------------------------------------------------------------------
# eco_finish.tcl
# Reroute, antenna rounds and fill after an ECO
# -----------------------------------------------------------------------------

# The caller has sourced eco_record.tcl before its edits, started incremental
# global routing, and set eco_displacement.

# ===== Legalization ===========================================================

# Cells that the edits neither added, resized nor moved are locked around
# the legalization. A fixed flop that the repair upsized is released, since it
# now overlaps its neighbour.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    if {[lrange [dict get $before $name] 0 1] ne [lrange [instance_state $inst] 0 1]} {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ===== Routing ================================================================

# Every net on an added, resized, moved or pin-swapped cell loses its wires,
# so that the router connects it to the new pins.
set touched [dict create]
set added   0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [instance_state $inst]} {
            continue
        }
        incr changed
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO cells added $added, changed $changed, nets rerouted [dict size $touched]"

# The reroute runs between wires that stay, and a net through a gcell that
# they fill ends one track over. On build H's routed base one gcell of the
# crossbar output register block did (GRT-0232) at every layer setting tried.
# The detailed router resolves such an overflow, and this script stops on any
# violation it leaves, so the global reroute and the antenna repair may end
# congested.
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# Gates near the cumulative ratio limit, where the caller sets
# eco_antenna_margin (percent) and ECO_MAX_FANOUT is given. Their diodes are
# legalized with every other cell locked, and their nets routed again.
if {[info exists eco_antenna_margin]} {
    global_route -start_incremental
    set margin_diodes [add_near_limit_diodes $block $eco_antenna_margin $::env(ECO_MAX_FANOUT) \
                           $::env(REPORTS_DIR)/6_0_eco_antenna_margin.rpt]
    puts "ECO antenna margin diodes: [llength $margin_diodes]"
    if {[llength $margin_diodes]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $margin_diodes} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement -max_displacement $eco_displacement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        foreach diode $margin_diodes {
            set wire [[[$diode findITerm A] getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental -allow_congestion
    if {[llength $margin_diodes]} {
        detailed_route {*}$route_args
    }
}

# Rerouted nets, and nets that the flow's antenna rounds left, can break the
# antenna rules.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [llength [lsearch -all [split [read $report] \n] "violation type:*"]]
close $report
if {$violations} {
    error "Detailed routing left $violations violations"
}

# ===== Fill and supplies ======================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ===== Results ================================================================

# ORFS copies 6_final.sdc from 5_route.sdc. The constraints are unchanged, so
# both are the routed database's own.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/5_route.sdc
