# -----------------------------------------------------------------------------
# diodes.tcl
# Antenna diode placement beside a pin
# -----------------------------------------------------------------------------

# The diode is placed at (x, y) in database units and left for the caller's
# legalization to move onto a free site.
proc add_diode {block master net name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# ===== Gates near the cumulative ratio limit ==================================

# The router's check reads a gate's cumulative ratio from the LEF's gate area
# and its own wires, and the stricter deck from the layout, which can read a
# little higher: a scan flop input at 197.99 against the limit of 200 read
# 200.4 there. Every gate without diffusion on its net up to a layer, whose
# ratio lies within margin percent under that layer's limit, gets a diode
# beside its cell, unless the diode would put the net over max_fanout loads.
# The verbose report of every net is read, and the diodes added are returned.
proc add_near_limit_diodes {block margin max_fanout report} {
    set tech   [[ord::get_db] getTech]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    check_antennas -verbose -report_file $report

    set gates {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Pin:\s+(\S+)/(\S+) \(} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name]
        } elseif {[regexp {^Layer:\s+(\S+)} $line -> layer_name]} {
            set layer [$tech findLayer $layer_name]
            set ratio {}
        } elseif {[regexp {^Cumulative area ratio:\s+(\S+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
            if {$ratio eq "" || ![$layer hasDefaultAntennaRule]} continue
            set limit [[$layer getDefaultAntennaRule] getCAR]
            if {$limit > 0 && $required == $limit && $ratio > $limit * (1.0 - $margin / 100.0)
                && $ratio <= $limit} {
                dict set gates $pin "$layer_name $ratio"
            }
        }
    }
    close $stream

    set added {}
    dict for {pin reading} $gates {
        lassign $pin inst_name pin_name
        set inst  [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "Antenna report names an unknown cell $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        set net   [$iterm getNet]
        set loads 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr loads
            }
        }
        if {$loads + 1 > $max_fanout} {
            puts "Antenna margin: $inst_name/$pin_name at $reading left without a diode, $loads loads"
            continue
        }
        lassign [$inst getLocation] x y
        set index 0
        while {[$block findInst margin_diode_$index] ne "NULL"} {
            incr index
        }
        set name margin_diode_$index
        add_diode $block $master $net $name $x $y
        puts "Antenna margin: $inst_name/$pin_name at $reading gets $name"
        lappend added [$block findInst $name]
    }
    return $added
}
