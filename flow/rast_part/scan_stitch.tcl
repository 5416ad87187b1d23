# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Partition scan chains after the first placement
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# ORFS skips this placement when every pin is already placed. The chains are
# ordered by location, so the cells are placed once here without the pins.
if {[all_pins_placed]} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# ===== Chains =================================================================

# Every flop of the partition is on clk, so four chains of equal length.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set scan_ins [scan_port_bits dft_scan_in*]
if {[llength $scan_ins] != $::env(DFT_SCAN_CHAINS)} {
    error "The partition has [llength $scan_ins] scan inputs for $::env(DFT_SCAN_CHAINS) chains"
}
stitch_scan_chains $flops $scan_ins [scan_port_bits dft_scan_out*] dft_scan_en {*meta*}

global_connect
