# -----------------------------------------------------------------------------
# sram_grid.tcl
# SRAM supply pins and their Metal5 macro grid
# -----------------------------------------------------------------------------

# ===== Supply pins ============================================================

add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

# ===== Macro grid =============================================================

# The SRAM's supplies run upright on Metal4, VDD! only in the 47 um periphery
# band along the pin edge and VDDARRAY! above it. A VDD and a VSS strap every
# 40 um cross both bands in either orientation. TopMetal1 takes them above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
