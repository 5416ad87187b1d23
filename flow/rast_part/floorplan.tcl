# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, SRAM array, halos and pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===== Scan flops =============================================================

# scan_replace crashes on this kit once the power grid exists, and the outline
# below must count the larger scan flops, so it runs first.
scan_replace

# ===== Outline ================================================================

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Utilization is standard cells plus macros over the core, as
# report_design_area gives it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
set aspect      $::env(PART_ASPECT)
set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

set margin_x   [expr {ceil($::env(PART_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y   [expr {ceil($::env(PART_CORE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      [$site getName]
source $::env(MAKE_TRACKS)

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "Partition core %.2f x %.2f um for %.0f um2 of cells and macros" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area]

# ===== SRAM array =============================================================

# Banks in name order go north-west, north-east, south-west, south-east. The
# north pair is R0 and the south pair MX, so every pin edge faces the central
# channel. The macros sit in the core's corners, and what is left between them
# is the channel (west to east) and the stem up to the pins (north).
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend sram_names [$inst getName]
    }
}
set srams {}
foreach name [lsort -dictionary $sram_names] {
    lappend srams [$block findInst $name]
}
if {[llength $srams] != 4} {
    error "Expected 4 instances of $::env(SRAM_MASTER), found [llength $srams]"
}

set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth]  / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set west_x  $core_lx
set east_x  [expr {$core_lx + floor(($core_ux - $sram_width - $core_lx) / $site_width) * $site_width}]
set south_y $core_ly
set north_y [expr {$core_ly + floor(($core_uy - $sram_height - $core_ly) / $row_height) * $row_height}]

set corners [list \
    [list $west_x $north_y R0] \
    [list $east_x $north_y R0] \
    [list $west_x $south_y MX] \
    [list $east_x $south_y MX]]

foreach inst $srams corner $corners {
    lassign $corner x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set stem_lx [expr {$west_x + $sram_width}]
set stem_ux $east_x
puts [format "Stem %.2f um wide, channel %.2f um high" \
    [expr {$stem_ux - $stem_lx}] [expr {$north_y - $south_y - $sram_height}]]

# ===== Halos ==================================================================

# Keep standard cells 20 um clear of each SRAM, clipped to the core.
set halo $::env(PART_MACRO_HALO)
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - round($halo * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($halo * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($halo * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($halo * $dbu))}]
}

# ===== Pins ===================================================================

# Every signal pin is on the north edge, centred over the stem, in interface
# groups from west to east. Pins alternate between Metal2 and Metal4 at three
# Metal2 tracks, so each layer carries one pin every 2.88 um.
proc port_bits {name {low 0} {high -1}} {
    set bits {}
    foreach port [get_ports -quiet $name] {
        lappend bits [get_full_name $port]
    }
    set bits [lsort -dictionary $bits]
    if {$high < 0} {
        return $bits
    }
    return [lrange $bits $low $high]
}

set update_ports {}
foreach port {0 1 2 3} {
    lappend update_ports [concat \
        [port_bits upd_valid*  $port $port] \
        [port_bits upd_bank*   [expr {2 * $port}]  [expr {2 * $port + 1}]] \
        [port_bits upd_addr*   [expr {10 * $port}] [expr {10 * $port + 9}]] \
        [port_bits upd_weight* [expr {16 * $port}] [expr {16 * $port + 15}]] \
        [port_bits upd_credit* $port $port]]
}

set pin_groups [list \
    [concat [port_bits dft_scan_in*] [port_bits dft_scan_out*] [port_bits dft_scan_en]] \
    [concat [port_bits cfg_gain*] [port_bits cfg_persist*] [port_bits cfg_enable]] \
    [lindex $update_ports 0] \
    [lindex $update_ports 1] \
    [concat [port_bits rst_n] [port_bits clk]] \
    [lindex $update_ports 2] \
    [lindex $update_ports 3] \
    [concat [port_bits part_busy] [port_bits part_clear_done]] \
    [concat [port_bits frm_start] [port_bits frm_valid] [port_bits frm_data*]]]

set placed {}
foreach group $pin_groups {
    set placed [concat $placed $group]
}
set all_ports {}
foreach port [get_ports *] {
    lappend all_ports [get_full_name $port]
}
if {[llength $placed] != [llength $all_ports] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "Pin groups hold [llength $placed] pins, the partition has [llength $all_ports]"
}

set pin_pitch  [expr {3 * $site_width}]
set group_gap  [expr {4 * $pin_pitch}]
set pin_layers {Metal2 Metal4}
set row_length [expr {([llength $placed] - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $group_gap}]
set halo_lx    [expr {$stem_lx + $halo}]
set halo_ux    [expr {$stem_ux - $halo}]
if {$row_length > $halo_ux - $halo_lx} {
    error [format "Pins need %.1f um, the stem gives %.1f um" $row_length [expr {$halo_ux - $halo_lx}]]
}

set x [expr {round((($stem_lx + $stem_ux - $row_length) / 2) / $site_width) * $site_width}]
set index 0
foreach group $pin_groups {
    foreach name $group {
        place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
            -location [list $x $die_height] -pin_size {0.30 1.00} -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
        incr index
    }
    set x [expr {$x + $group_gap}]
}
