# -----------------------------------------------------------------------------
# scan.tcl
# Scan chain stitching by location
# -----------------------------------------------------------------------------

# Ports of a bus in bit order
proc scan_port_bits {pattern} {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

# Net on an instance pin, made if the pin is free
proc scan_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# One chain for each scan input, from the flops of one clock. The flops are
# cut into strips from west to east, one for each chain. Each chain runs down
# the west half of its strip and back up the east half, row band by row band,
# so it starts and ends on the pin edge. A chain never ends on a flop whose
# name matches avoid_last (a synchronizer's first stage).
proc stitch_scan_chains {flops scan_ins scan_outs enable {avoid_last {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set count [llength $scan_ins]
    if {$count == 0 || $count != [llength $scan_outs]} {
        error "Scan ports do not pair: $scan_ins / $scan_outs"
    }

    # Strips from west to east
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    set located [lsort -integer -index 0 $located]
    set length  [expr {int(ceil([llength $located] / double($count)))}]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $located [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set top   [tcl::mathfunc::max {*}[lmap flop $strip {lindex $flop 1}]]
        set order {}

        # Down the west half, then up the east half
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {down up} {
            set keyed {}
            foreach flop $part {
                lassign $flop x y inst
                set row [expr {($top - $y) / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $key $inst]
            }
            set keyed [lsort -integer -index 1 $keyed]
            if {$direction eq "down"} {
                set keyed [lsort -integer -index 0 -increasing $keyed]
            } else {
                set keyed [lsort -integer -index 0 -decreasing $keyed]
            }
            foreach flop $keyed {
                lappend order [lindex $flop 2]
            }
        }

        # Keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set name    [[lindex $order $index] getName]
            set matched 0
            foreach pattern $avoid_last {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {!$matched} {
                break
            }
        }
        if {$index < 0} {
            error "Scan chain $chain holds only flops that must not end it"
        }
        if {$index != $last} {
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
        lappend chains $order
    }

    # Scan enable
    set enable_net [[$block findBTerm $enable] getNet]
    foreach flop $flops {
        [$flop findITerm SCE] connect $enable_net
    }

    # Chains, each from its scan input to a buffer at its scan output
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    foreach order $chains scan_in $scan_ins scan_out $scan_outs {
        set in_term  [$block findBTerm $scan_in]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${scan_in}_net"]
            $in_term connect $previous
        }
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set previous [scan_pin_net $flop Q]
        }

        # The RTL ties the output low: drop the tie and drive it from the chain
        set out_term [$block findBTerm $scan_out]
        set tied     [$out_term getNet]
        $out_term disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set ties {}
            foreach iterm [$tied getITerms] {
                if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                }
            }
            if {[llength $ties] == [llength [$tied getITerms]]} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tied
            }
        }
        set name   [string map {[ _ ] {}} $scan_out]
        set driver [odb::dbInst_create $block $buffer "${name}_buffer"]
        set net    [odb::dbNet_create $block "${name}_driven"]
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $net
        $out_term connect $net
        set pin [$out_term getBBox]
        $driver setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [[$driver getMaster] getHeight]}]
        $driver setPlacementStatus PLACED

        puts "Scan chain $scan_in -> $scan_out: [llength $order] flops"
    }
}
