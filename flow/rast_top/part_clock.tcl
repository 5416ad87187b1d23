# -----------------------------------------------------------------------------
# part_clock.tcl
# Mean clock arrival of the routed partition's registers
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow common settings.tcl]
set settings [read_settings $::env(PART_CLOCK_SETTINGS)]
set corner   $::env(PART_CLOCK_CORNER)
set views    $::env(PART_CLOCK_VIEWS)

# ===== Design =================================================================

foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty $library
}
read_verilog [file join $views rast_part.v]
link_design rast_part
read_spef [file join $views extracted_$corner.spef]

# ===== Clock ==================================================================

# The partition's own SDC on its built tree, as its sign-off reads it. The
# helper counts every register clock pin of this netlist.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PART_CLOCK_SDC)
set_propagated_clock [all_clocks]

lassign [::clock_arrival::measure clk] name registers means
if {[dict size $registers] == 0} {
    error "No register of the partition is clocked by clk"
}
puts [format "PART_CLOCK %s %d %.4f" $corner [dict size $registers] [mean_clock_arrival clk]]
