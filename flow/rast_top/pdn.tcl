# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from the edge taps to the partitions
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# ===== Supply nets ============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===== Spine stretch with one strap pair ======================================

# The spine's west stretch, from the west partitions' outer edge to just past
# their pin row, carries about 600 bus wires east on Metal3 and Metal5, the
# only horizontal signal layers. A TopMetal1 strap joins every Metal1 rail
# below it through a via stack across Metal2 to Metal5, and each stack takes
# two to three tracks of a row's nine on Metal3 and Metal5 at the strap. So
# the stretch gets one VDD and VSS pair of straps at its middle, where only
# the buses pass, and none elsewhere. Without that pair its rails were fed
# only from its ends, up to about 600 um of Metal1 away, and its worst node
# dropped 1.34% of VDD at full load (build D of top-route-6) against the
# top's 1.2% share; with it no rail there is more than about 300 um from a
# strap. Obstructions on TopMetal1 west and east of the pair keep pdngen's
# other straps, and signals, off the rest of the stretch.
set tech        [ord::get_db_tech]
set dbu         [$block getDbUnitsPerMicron]
set south_west  [$block findInst u_part_sw]
set north_west  [$block findInst u_part_nw]
set pin_east    0
foreach iterm [$south_west getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set pin_east [expr {max($pin_east, [[$iterm getBBox] xMax])}]
    }
}
set stretch_west [[$south_west getBBox] xMin]
set stretch_east [expr {$pin_east + round(40.0 * $dbu)}]
set stretch_ly   [[$south_west getBBox] yMax]
set stretch_uy   [[$north_west getBBox] yMin]

# The TopMetal1 pattern below centres a VSS strap every 50 um from 20 um east
# of the core's west edge, and its VDD strap 25 um east of that. The gap is
# the pair's 35 um, widened by 7.5 um to either side.
set strap_pitch  50.0
set strap_offset 20.0
set core_lx      [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set stretch_mid  [expr {(double($stretch_west) + $stretch_east) / 2 / $dbu}]
set pair_index   [expr {round(($stretch_mid - $core_lx - $strap_offset - 12.5) / $strap_pitch)}]
set pair_x       [expr {$core_lx + $strap_offset + $pair_index * $strap_pitch}]
set gap_west     [expr {round(($pair_x - 12.5) * $dbu)}]
set gap_east     [expr {round(($pair_x + 37.5) * $dbu)}]
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    $stretch_west $stretch_ly $gap_west $stretch_uy
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    $gap_east $stretch_ly $stretch_east $stretch_uy
puts [format "No TopMetal1 straps over the spine from x %.1f to %.1f um and from %.1f to %.1f um" \
    [expr {double($stretch_west) / $dbu}] [expr {double($gap_west) / $dbu}] \
    [expr {double($gap_east) / $dbu}] [expr {double($stretch_east) / $dbu}]]
puts [format "One TopMetal1 strap pair over the spine from x %.1f to %.1f um" \
    [expr {double($gap_west) / $dbu}] [expr {double($gap_east) / $dbu}]]

# ===== Core grid ==============================================================

# TopMetal1 runs south to north in the west and east regions, the spine
# and the channels, except over the stretch above outside its one pair.
# pdngen cuts it around the partitions, whose own TopMetal1 straps carry the
# current there. TopMetal2 runs west to east over the whole die and joins
# them all.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width 10.0 -spacing 15.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ===== TopMetal2 ==============================================================

# Offsets are strap centres from the core's south edge. Along each edge a
# 30 um strap of each net runs under the taps, so the tap current spreads
# along the edge before it turns into the TopMetal1 straps. Between the
# edge pairs, 10 um straps of each net every 40 um.
set core_height [ord::dbu_to_microns [[$block getCoreArea] dy]]

set edge_width   30.0
set edge_spacing 4.0
set edge_inset   30.0
set strap_width  10.0
set strap_pitch  40.0
set strap_first  [expr {$edge_inset + $edge_width / 2 + $edge_spacing + $edge_width + $strap_width / 2 + 10.0}]
set strap_room   [expr {$core_height - 2 * $strap_first}]
set strap_count  [expr {int(floor(($strap_room - 25.0) / $strap_pitch)) + 1}]

add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
    -pitch [expr {2 * ($edge_width + $edge_spacing)}] -offset $edge_inset \
    -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $strap_first -number_of_straps $strap_count -starts_with GROUND
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
    -pitch [expr {2 * ($edge_width + $edge_spacing)}] \
    -offset [expr {$core_height - $edge_inset - $edge_width - $edge_spacing}] \
    -number_of_straps 1 -starts_with POWER

# ===== Taps ===================================================================

# Five taps on each edge, evenly spaced: VDD VSS VDD VSS VDD along the north
# edge and VSS VDD VSS VDD VSS along the south edge. Each is a 20 um square
# pin on its edge strap, short enough to keep clear of the other net's strap.
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_ly    [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_uy    [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set tap_layer  [[ord::get_db_tech] findLayer TopMetal2]
set tap_size   20.0

set south_vss_y [expr {$core_ly + $edge_inset}]
set south_vdd_y [expr {$south_vss_y + $edge_width + $edge_spacing}]
set north_vss_y [expr {$core_uy - $edge_inset}]
set north_vdd_y [expr {$north_vss_y - $edge_width - $edge_spacing}]

set taps [list \
    north VDD $north_vdd_y  north VSS $north_vss_y  north VDD $north_vdd_y \
    north VSS $north_vss_y  north VDD $north_vdd_y \
    south VSS $south_vss_y  south VDD $south_vdd_y  south VSS $south_vss_y \
    south VDD $south_vdd_y  south VSS $south_vss_y]

# Pin corners must lie on the manufacturing grid (rule topmetal2_pin_Offgrid),
# so each centre is snapped to it.
set grid       [[ord::get_db_tech] getManufacturingGrid]
set half_size  [ord::microns_to_dbu [expr {$tap_size / 2}]]

set index 0
foreach {edge net_name y} $taps {
    set x     [expr {($index % 5 + 0.5) * $die_width / 5}]
    set centre_x [expr {round([ord::microns_to_dbu $x] / double($grid)) * $grid}]
    set centre_y [expr {round([ord::microns_to_dbu $y] / double($grid)) * $grid}]
    set net   [$block findNet $net_name]
    set term  [odb::dbBTerm_create $net "${net_name}_${edge}_[expr {$index % 5}]"]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin   [odb::dbBPin_create $term]
    odb::dbBox_create $pin $tap_layer \
        [expr {$centre_x - $half_size}] [expr {$centre_y - $half_size}] \
        [expr {$centre_x + $half_size}] [expr {$centre_y + $half_size}]
    $pin setPlacementStatus FIRM
    puts [format "Tap %s %s at (%.3f, %.3f)" $net_name $edge [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    incr index
}

# ===== Partitions =============================================================

# The partitions' supply pins are their TopMetal1 straps. The top only joins
# them from TopMetal2 where they cross.
define_pdn_grid -name partitions -macro -cells rast_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ===== FIFO SRAM ==============================================================

source $::env(PROJECT_ROOT)/flow/common/sram_grid.tcl
