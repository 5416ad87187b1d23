# -----------------------------------------------------------------------------
# scan.tcl
# Top scan chains after the first placement
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# ORFS skips this placement when every pin is already placed. The chains are
# ordered by location, so the cells are placed once here without the pins.
if {[all_pins_placed]} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# ===== Flops by clock =========================================================

# The partitions bring their own chains to dft_scan_in[15:0] in the RTL. The
# top's own flops form three chains on clk and one on ctrl_clk, so no chain
# mixes clocks.
set block [ord::get_db_block]

# The clock is followed from its port through buffers and clock gates.
proc scan_flops_of {port} {
    set block   [ord::get_db_block]
    set flops   {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen    {}
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend flops $inst
            } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_buf* $master]
                      || [string match sg13g2_inv* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    # Sorted by name: the handles' text holds their addresses, which differ
    # from run to run, and the chains follow this order where locations tie.
    set named [dict create]
    foreach flop $flops {
        dict set named [$flop getName] $flop
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

set core_flops    [scan_flops_of clk]
set control_flops [scan_flops_of ctrl_clk]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $control_flops] != $scan_flops} {
    error "Of $scan_flops scan flops, [llength $core_flops] are on clk and [llength $control_flops] on ctrl_clk"
}

# ===== Chains =================================================================

# Each chain's output buffer goes next to its pin, and the top's pins are
# otherwise placed only after this step, so they are placed here first.
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# A chain never ends on a synchronizer's first stage.
stitch_scan_chains $core_flops \
    {dft_scan_in[16] dft_scan_in[17] dft_scan_in[18]} \
    {dft_scan_out[16] dft_scan_out[17] dft_scan_out[18]} \
    dft_scan_en {*meta*}
stitch_scan_chains $control_flops {dft_scan_in[19]} {dft_scan_out[19]} dft_scan_en {*meta*}
