# -----------------------------------------------------------------------------
# pins.tcl
# Port groups on the west, east and south edges
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_property $port name]
    }
    return $names
}

# ===== Outline ================================================================

set die          [$block getDieArea]
set die_width    [ord::dbu_to_microns [$die dx]]
set die_height   [ord::dbu_to_microns [$die dy]]
set spine_center [expr {$die_height / 2.0}]
set west_width   1250.0

# ===== West edge: samples, core clock and reset ===============================

set_io_pin_constraint -region [format "left:%.0f-%.0f" [expr {$spine_center - 150}] [expr {$spine_center + 150}]] \
    -pin_names [port_names {clk rst_n smp_*}]

# ===== East edge: strobe and pixel output =====================================

set_io_pin_constraint -region [format "right:%.0f-%.0f" [expr {$spine_center - 200}] [expr {$spine_center + 200}]] \
    -pin_names [port_names {disp_*}]

# ===== South edge: control port and scan ======================================

set_io_pin_constraint -region [format "bottom:%.0f-%.0f" 100 [expr {$west_width - 100}]] \
    -pin_names [port_names {ctrl_* dft_*}]
