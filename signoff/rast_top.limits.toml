# Lairg-RAST top level: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# West edge: sample interface
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# East edge: strobe and pixel output
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# South edge: control register port
[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_lane_step_pct"
min = 75.0

[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 9

# Outline of the planned floorplan around partitions at that utilization:
# 1,250 um west, two partitions and a 40 um channel across, 500 um east;
# two partition rows, a 200 um spine and the edge margins upward
[[goal]]
figure = "die_area_um2"
max = 16650000
