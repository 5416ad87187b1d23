# -----------------------------------------------------------------------------
# eco_diodes.tcl
# Antenna diodes off the nets over their fanout limit, before an ECO pass
# -----------------------------------------------------------------------------

# The flow's antenna rounds can put more diodes on a net than its fanout
# limit allows, and sign-off counts each diode as a load. In build D of
# top-route-6 the crossbar clock net clknet_5_31_0_u_xbar.gated_clk held nine
# beside its registers, and when the ECO's clock pin slew buffers took the
# registers off, the diodes stayed and left it at 12 against 8. Before each
# pass, a net with more loads than ECO_MAX_FANOUT that holds diodes loses
# them and its wires, so that the pass routes it again and its antenna
# rounds add what the new wires need. A session of its own writes the
# pass's source, so the ECO's session starts from a database without them.
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]

set stripped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$iterm getInst]
        }
    }
    if {$loads <= $::env(ECO_MAX_FANOUT) || [llength $diodes] == 0} {
        continue
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO [llength $diodes] antenna diodes and the wires taken off [$net getName], $loads loads"
    incr stripped
}
puts "ECO nets over their fanout limit with diodes: $stripped"

# The antenna repair names a new diode ANTENNA_n, counting n up from 1 past
# the names in use, and stops at the first free one. Every later diode of
# the session takes the next n unchecked, so a gap that a removed diode
# leaves makes it reuse a name, and the failed create is what crashed the
# repair. The remaining diodes are therefore numbered again from 1 without
# gaps, in their old order.
set numbered {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index] && $index >= 1} {
        lappend numbered [list $index $inst]
    }
}
set next 1
foreach entry [lsort -integer -index 0 $numbered] {
    lassign $entry index inst
    if {$index != $next} {
        $inst rename ANTENNA_$next
    }
    incr next
}
puts "ECO antenna diodes named ANTENNA_1 to ANTENNA_[expr {$next - 1}]"
write_db $::env(ECO_STRIPPED_ODB)
