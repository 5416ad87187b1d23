# -----------------------------------------------------------------------------
# post_cts.tcl
# Timing repair against port budgets on the built tree
# -----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the SDC is read again before the repair.
# ORFS has unset SDC_FILE by this stage, so the path comes as FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
