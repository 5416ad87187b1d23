# -----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid
# -----------------------------------------------------------------------------

# ===== Supply nets ============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===== Standard-cell grid =====================================================

# The TopMetal1 straps are the partition's supply pins. The top's current
# from its edge taps also runs along them to the spine, so they are sized by
# the top's drop budget: 8 um of each net every 100 um is 8% of the layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 8.0  -spacing 42.0 -pitch 100.0 -offset 21.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ===== SRAM grid ==============================================================

source $::env(PROJECT_ROOT)/flow/common/sram_grid.tcl
