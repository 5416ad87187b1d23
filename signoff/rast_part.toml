# -----------------------------------------------------------------------------
# rast_part.toml
# Sign-off configuration of the partition rast_part
# -----------------------------------------------------------------------------

include = "signoff/rast_part.limits.toml"
design  = "designs/rast_part.json"
name    = "rast_part-$variant"

# DRC takes about half an hour on the 2.6 mm2 die, so every time-out is
# tripled.
patience = 3

# The routed database of the flow (base), or of the timing ECO on it (eco:
# signoff run ... -D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/rast_part/results/ihp-sg13g2/rast_part/base/1_2_yosys.v"
odb   = "build/rast_part/results/ihp-sg13g2/rast_part/$variant/6_final.odb"
gds   = "build/rast_part/results/ihp-sg13g2/rast_part/$variant/6_final.gds"

# The ECO only resizes cells and reroutes their nets, with fill placed again.
[frozen]
start = "build/rast_part/results/ihp-sg13g2/rast_part/base/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "outline"]

# ===== Modes ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_part_shift.sdc"]

# ===== Port budgets ===========================================================

[timing]
max_fanout = 8

# The ports that open the root clock gate reach the gate, which sees the
# clock about 3 ns before the registers, in the same cycle. They keep 6.5 ns
# of the 10 ns boundary path in the partition, and the top launches them
# within 3.5 ns.
[[timing.port]]
name      = ["upd_valid*", "frm_start"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# Every other input lands in a flop and every output leaves one, so the
# partition and the top each take half of the 10 ns boundary path.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# ===== Scan ===================================================================

[[inserted]]
hold   = { dft_scan_en = 0 }
ports  = ["dft_scan_in*", "dft_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after the first placement"

# ===== Crossings ==============================================================

# The partition has no crossing. It runs on clk alone, and rst_n arrives
# synchronized by the top and is timed by its input delay like every input.

# ===== Hand-off views =========================================================

# The committed views against the hand-off folder that make part-handoff
# writes, header line included
[[rebuilt]]
committed = "views/rast_part/*.lef"
built     = "build/handoff/rast_part/*.lef"

[[rebuilt]]
committed = "views/rast_part/*.lib"
built     = "build/handoff/rast_part/*.lib"

[[rebuilt]]
committed = "views/rast_part/*.sdc"
built     = "build/handoff/rast_part/*.sdc"

# ===== Macros =================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
