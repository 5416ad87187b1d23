# -----------------------------------------------------------------------------
# rast_top_shift.sdc
# Top constraints, scan shift mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ===== Clock clk ==============================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ===== Clock ctrl_clk =========================================================

create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ctrl_clk]

# ===== Variation ==============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ===== Mode ===================================================================

# shift mode: resets come straight from the ports
set_case_analysis 1 [get_ports dft_test_mode]

# ===== Electrical =============================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ===== clk: functional ports, resets and chains ===============================

# Chains 0 to 18 shift on clk, so do the partitions' chains. In test mode the
# tester drives rst_n in step with clk.
set core_outside [at_mean_arrival clk]
set core_inputs  [get_ports {rst_n smp_valid smp_x[*] smp_y[*] disp_strobe dft_scan_in[*]}]
set core_inputs  [delete_from_list $core_inputs [get_ports dft_scan_in[19]]]
set core_outputs [get_ports {smp_ready disp_valid disp_last disp_data[*] dft_scan_out[*]}]
set core_outputs [delete_from_list $core_outputs [get_ports dft_scan_out[19]]]

set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ===== ctrl_clk: control port, reset and chain 19 =============================

set control_outside [at_mean_arrival ctrl_clk]
set control_inputs  [get_ports {ctrl_rst_n ctrl_req ctrl_write ctrl_addr[*] ctrl_wdata[*] dft_scan_in[19]}]
set control_outputs [get_ports {ctrl_ack ctrl_rdata[*] dft_scan_out[19]}]

set_input_delay  {*}$control_outside -max 16.0 $control_inputs
set_input_delay  {*}$control_outside -min 0.0  $control_inputs
set_output_delay {*}$control_outside -max 16.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0  $control_outputs

# ===== Scan enable ============================================================

# Scan enable is left free and timed as a data input, so that its switch
# between shift and capture and the capture paths are checked at the test
# clocks. It reaches flops and clock gates of both clocks, so it takes the
# shift budget against each. A change counted from one clock and caught in
# the other domain is timed as a 40 ns path, with its hold cut below.
set_input_delay  {*}$core_outside    -max 16.0 [get_ports dft_scan_en]
set_input_delay  {*}$core_outside    -min 0.0  [get_ports dft_scan_en]
set_input_delay  {*}$control_outside -max 16.0 -add_delay [get_ports dft_scan_en]
set_input_delay  {*}$control_outside -min 0.0  -add_delay [get_ports dft_scan_en]

# ===== Crossings between clk and ctrl_clk =====================================

# The control handshake is the only crossing. Request and acknowledge pass
# two-flop synchronizers, and the held address, write data and read data are
# sampled only after the synchronized request or acknowledge, at least two
# cycles of the receiving clock later. A bound of 10 ns on every crossing
# path lets the held buses settle well ahead of that, and hold across the
# asynchronous boundary means nothing.
# The bound starts at the registers, so that dft_scan_en, which is timed
# against both clocks, keeps its 40 ns path from either one.
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock ctrl_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
