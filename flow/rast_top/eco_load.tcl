# -----------------------------------------------------------------------------
# eco_load.tcl
# Routed top with corner parasitics for an ECO session
# -----------------------------------------------------------------------------

# The caller names the mode's SDC in eco_sdc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE_ODB)
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::eco_sdc
set_propagated_clock [all_clocks]
