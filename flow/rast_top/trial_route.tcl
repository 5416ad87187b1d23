# -----------------------------------------------------------------------------
# trial_route.tcl
# Global route of the placed top before its clock tree
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set settings [read_settings $::env(ROUTE_SETTINGS)]

read_db $::env(ROUTE_ODB)
set_thread_count [dict get $settings NUM_CORES]

# ===== Layers =================================================================

set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]
source [file join [file dirname [info script]] global_route.tcl]

# ===== Route ==================================================================

# The clock is still ideal, so its nets are routed as signals. The rip-up
# rounds are those of the flow's own global route stage.
global_route -allow_congestion {*}[dict get $settings GLOBAL_ROUTE_ARGS] \
    -congestion_report_file $::env(ROUTE_REPORT)
