# -----------------------------------------------------------------------------
# views.tcl
# Routed partition abstract and timing view, one corner
# -----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow common settings.tcl]
set settings [read_settings $::env(VIEW_SETTINGS)]
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEW_DIR)

# ===== Design =================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
foreach library [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ===== Parasitics =============================================================

# Extracted before the SDC is read, since the port delays count from the
# mean clock arrival of the routed tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $settings RCX_RULES]

# ===== Constraints ============================================================

# The partition's own functional SDC, without its ports' driving cell. The
# model would add that cell's delay to every arc, and the top times its own
# drivers.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
report_clock_latency

# ===== Views ==================================================================

write_timing_model -library_name rast_part_$corner [file join $views rast_part_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views rast_part.lef]
}
