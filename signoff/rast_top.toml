# -----------------------------------------------------------------------------
# rast_top.toml
# Sign-off configuration of the rasterizer top
# -----------------------------------------------------------------------------

include = "signoff/rast_top.limits.toml"
design  = "design.json"

# The DRC and LVS decks read the four partitions and 17 SRAMs flat.
patience = 3

# The views and GDS of the partition after its ECO, from make part-views-final.
# The routed top is the base variant, and its ECO the variant eco
# (signoff run ... -D variant=eco).
[vars]
part_views  = "build/rast_part/views_final"
part_report = "build/rast_part/signoff_eco/report.json"
variant     = "base"

[files]
synth = "build/rast_top/results/ihp-sg13g2/rast_top/base/1_2_yosys.v"
odb   = "build/rast_top/results/ihp-sg13g2/rast_top/$variant/6_final.odb"
gds   = "build/rast_top/results/ihp-sg13g2/rast_top/$variant/6_final.gds"

# The ECO adds and resizes buffers and delay cells and reroutes their nets,
# with fill placed again. It adds clock buffers ahead of the early port
# registers' leaves and of clock pins over their slew limit, so the clock
# tree is not held.
[frozen]
start = "build/rast_top/results/ihp-sg13g2/rast_top/base/6_final.odb"
keep  = ["ports", "logic", "pins", "outline"]

# ===== Modes ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top_shift.sdc"]

# ===== Ports without a functional budget ======================================

# The core clock, its reset and the scan ports take the specification's
# driver and load in every mode. Scan data keeps the sample interface's
# budget in functional mode, where it carries no function.
[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name    = "rst_n"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name      = "dft_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ===== Hand-off views =========================================================

# The committed views against the hand-off folder that make top-handoff
# writes, header line included
[[rebuilt]]
committed = "views/rast_top/*.lef"
built     = "build/handoff/rast_top/*.lef"

[[rebuilt]]
committed = "views/rast_top/*.lib"
built     = "build/handoff/rast_top/*.lib"

[[rebuilt]]
committed = "views/rast_top/*.sdc"
built     = "build/handoff/rast_top/*.sdc"

# ===== Macros =================================================================

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name   = "rast_part"
lef    = "$part_views/rast_part.lef"
gds    = "$part_views/rast_part.gds"
report = "$part_report"
lib    = { slow = "$part_views/rast_part_slow.lib", typical = "$part_views/rast_part_typ.lib", fast = "$part_views/rast_part_fast.lib" }

# ===== Structure ==============================================================

# No writable register bit lies above bit 8 (PERSIST takes 8 bits and
# CONTROL's counter clear is bit 8), and bits not listed ignore writes
# (Interface Specification, section 7), so bits 31 to 9 of ctrl_wdata are
# never stored.
[[allow]]
what   = "unread_input"
names  = ["ctrl_wdata[9]", "ctrl_wdata[10]", "ctrl_wdata[11]", "ctrl_wdata[12]", "ctrl_wdata[13]", "ctrl_wdata[14]", "ctrl_wdata[15]", "ctrl_wdata[16]", "ctrl_wdata[17]", "ctrl_wdata[18]", "ctrl_wdata[19]", "ctrl_wdata[20]", "ctrl_wdata[21]", "ctrl_wdata[22]", "ctrl_wdata[23]", "ctrl_wdata[24]", "ctrl_wdata[25]", "ctrl_wdata[26]", "ctrl_wdata[27]", "ctrl_wdata[28]", "ctrl_wdata[29]", "ctrl_wdata[30]", "ctrl_wdata[31]"]
reason = "control write data above bit 8 has no register to go to"

# ===== Crossings ==============================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.request_level"]
reason = "control request level of the four-phase handshake, into u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_level", "u_regs.core_ready"]
reason = "acknowledge level and core-ready level, into u_ctrl.u_ack_sync and u_ctrl.u_ready_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.hold_write", "u_ctrl.hold_addr", "u_ctrl.hold_wdata"]
reason = "held from the request edge until the acknowledge returns, and read in clk only after u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "loaded only by a performed access, before ack_level rises, never in reset, and captured into ctrl_rdata only after u_ctrl.u_ack_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through u_core_reset_sync and u_ctrl.u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each reset in step with its own clock"

# ===== Scan ===================================================================

[[inserted]]
hold   = { dft_scan_en = 0 }
ports  = ["dft_scan_in[16]", "dft_scan_in[17]", "dft_scan_in[18]", "dft_scan_in[19]", "dft_scan_out[16]", "dft_scan_out[17]", "dft_scan_out[18]", "dft_scan_out[19]"]
stage  = "layout"
reason = "the top's own chains, three on clk and one on ctrl_clk, are stitched after the first placement"

# ===== Power ==================================================================

# Five taps on each edge, on the TopMetal2 edge straps, at the centres that
# pdn.tcl prints (on the 5 nm grid)
[power]
workload    = "test=full_load"
sources.VDD = [["TopMetal2", 573.790, 2808.800], ["TopMetal2", 2868.960, 2808.800], ["TopMetal2", 5164.130, 2808.800], ["TopMetal2", 1721.375, 75.340], ["TopMetal2", 4016.545, 75.340]]
sources.VSS = [["TopMetal2", 1721.375, 2842.800], ["TopMetal2", 4016.545, 2842.800], ["TopMetal2", 573.790, 41.340], ["TopMetal2", 2868.960, 41.340], ["TopMetal2", 5164.130, 41.340]]
