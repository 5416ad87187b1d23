# Lairg-RAST partition: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at the specified 52% utilization of the frozen RTL: 1.336 mm2 of
# SRAMs and placed cells over 0.52, about 1,975 x 1,334 um with the core margin
[[goal]]
figure = "die_area_um2"
max = 2640000
