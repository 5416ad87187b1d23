# -----------------------------------------------------------------------------
# floorplan.tcl
# Die, partitions, FIFO SRAM and keep-outs
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc snap {value origin pitch {rounding down}} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$rounding eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# ===== Sizes ==================================================================

set partitions [instances_of rast_part]
if {[llength $partitions] != 4} {
    error "expected 4 rast_part instances, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set west_width    1250.0
set east_width    500.0
set spine_height  200.0
set channel_width 40.0
set edge_margin   15.0
set core_margin   10.0

set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ===== Die ====================================================================

# The die grows from the partition outline: the west region, two partitions
# and the plain channel across, two partition rows and the spine upward.
set die_width  [expr {$west_width + 2 * $part_width + $channel_width + $east_width}]
set die_height [expr {2 * $edge_margin + 2 * $part_height + $spine_height}]
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      [$site getName]
source $::env(MAKE_TRACKS)

set core     [$block getCoreArea]
set core_lx  [microns [$core xMin]]
set core_ly  [microns [$core yMin]]
puts "Die [format %.2f $die_width] x [format %.2f $die_height] um"

# ===== Partitions =============================================================

# South partitions are placed as drawn, with their pins on the north edge.
# North partitions are mirrored about the X axis, so their pins face the
# spine too.
set west_column [snap $west_width $core_lx $site_width]
set east_column [snap [expr {$west_column + $part_width + $channel_width}] $core_lx $site_width]
set south_row   [snap $edge_margin $core_ly $row_height up]
set north_row   [snap [expr {$south_row + $part_height + $spine_height}] $core_ly $row_height up]

set part_place [dict create \
    u_part_sw [list $west_column $south_row R0] \
    u_part_se [list $east_column $south_row R0] \
    u_part_nw [list $west_column $north_row MX] \
    u_part_ne [list $east_column $north_row MX]]

foreach inst $partitions {
    lassign [dict get $part_place [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set spine_bottom [expr {$south_row + $part_height}]
set spine_top    $north_row
set channel_lx   [expr {$west_column + $part_width}]
set channel_ux   $east_column
puts "Spine [format %.2f [expr {$spine_top - $spine_bottom}]] um, channel [format %.2f [expr {$channel_ux - $channel_lx}]] um"

# ===== FIFO SRAM ==============================================================

# Mirrored so that its pin edge is on top, facing the west end of the spine,
# and its Metal4 supply pins stay upright for the Metal5 straps.
set sram_gap  100.0
set sram_halo 20.0
foreach inst [instances_of $::env(SRAM_MASTER)] {
    set master [$inst getMaster]
    set x [snap [expr {$west_column - $sram_gap - [microns [$master getWidth]]}] $core_lx $site_width]
    set y [snap [expr {$spine_bottom - $sram_halo - [microns [$master getHeight]]}] $core_ly $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    $inst setPlacementStatus FIRM
}

# ===== Keep-outs ==============================================================

# Halos around every macro, and the plain channels, hold no cells.
proc keep_out {lx ly ux uy} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
        [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
}

# A halo is kept as four strips, so the macro itself is not counted twice
# where blocked area is added up.
proc keep_out_ring {inst halo} {
    set box [$inst getBBox]
    set lx  [microns [$box xMin]]
    set ly  [microns [$box yMin]]
    set ux  [microns [$box xMax]]
    set uy  [microns [$box yMax]]
    keep_out [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] $ly
    keep_out [expr {$lx - $halo}] $uy [expr {$ux + $halo}] [expr {$uy + $halo}]
    keep_out [expr {$lx - $halo}] $ly $lx $uy
    keep_out $ux $ly [expr {$ux + $halo}] $uy
}

set part_halo 10.0
foreach inst $partitions {
    keep_out_ring $inst $part_halo
}
foreach inst [instances_of $::env(SRAM_MASTER)] {
    keep_out_ring $inst $sram_halo
}

keep_out $channel_lx $core_ly $channel_ux $spine_bottom
keep_out $channel_lx $spine_top $channel_ux [expr {$die_height - $core_margin}]

# Top signals stay off the partitions on the top signal layer, and the
# partitions' abstracts block the layers below.
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ===== Scan flops =============================================================

# Flops become scan flops before the grid is built, because scan_replace
# fails on this kit once the grid exists.
scan_replace
