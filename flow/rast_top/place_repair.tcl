# -----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the placed top before legalization
# -----------------------------------------------------------------------------

# repair_design buffers the top's long hops only for slew and capacitance,
# and leaves weak drivers on the few millimetres between the crossbar, the
# spine, the partitions and the east edge. Setup is repaired here on ideal
# clocks, so the placement is judged with its wires buffered for timing.
# Hold waits for the clock tree.
repair_timing_helper -setup
