# -----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the placed top before legalization
# -----------------------------------------------------------------------------

# The spine buses run up to 2 mm side by side, and extraction reads their
# coupling as about twice the estimated wire capacitance. In build H's routed
# base 59 of the 86 capacitance misses were crossbar output flops driving
# 1.1 mm of bus to their first repeater. No wire is left longer than 500 um
# (about 90 fF estimated), with the margins of the later stages.
repair_design -max_wire_length 500 -slew_margin 50 -cap_margin 50

# repair_design buffers the top's long hops only for slew and capacitance,
# and leaves weak drivers on the few millimetres between the crossbar, the
# spine, the partitions and the east edge. Setup is repaired here on ideal
# clocks, so the placement is judged with its wires buffered for timing.
# Hold waits for the clock tree.
repair_timing_helper -setup
