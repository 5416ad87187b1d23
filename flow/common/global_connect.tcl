# -----------------------------------------------------------------------------
# global_connect.tcl
# Supply pins of cells added by the flow
# -----------------------------------------------------------------------------

# Port buffers, repair buffers and scan buffers arrive after the power grid,
# and ORFS connects their supply pins only in its final report.
global_connect
