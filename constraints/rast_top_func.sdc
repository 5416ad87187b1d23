# -----------------------------------------------------------------------------
# rast_top_func.sdc
# Top constraints, functional mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ===== Clock clk ==============================================================

create_clock -name clk -period 10.0 [get_ports clk]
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

# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports dft_test_mode]

# Scan enable is held off in sign-off only. The flow leaves it free so that
# the shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports dft_scan_en]
}

# ===== Electrical =============================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ===== clk: west edge, sample interface =======================================

set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 4.0 [get_ports {smp_valid smp_x[*] smp_y[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {smp_valid smp_x[*] smp_y[*]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# ===== clk: east edge, strobe and pixel output ================================

set_input_delay  {*}$core_outside -max 5.0 [get_ports disp_strobe]
set_input_delay  {*}$core_outside -min 0.0 [get_ports disp_strobe]
set_output_delay {*}$core_outside -max 5.0 [get_ports {disp_valid disp_last disp_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {disp_valid disp_last disp_data[*]}]

# ===== ctrl_clk: south edge, control register port ============================

set control_outside [at_mean_arrival ctrl_clk]

set_input_delay  {*}$control_outside -max 16.0 [get_ports {ctrl_req ctrl_write ctrl_addr[*] ctrl_wdata[*]}]
set_input_delay  {*}$control_outside -min 0.0  [get_ports {ctrl_req ctrl_write ctrl_addr[*] ctrl_wdata[*]}]
set_output_delay {*}$control_outside -max 16.0 [get_ports {ctrl_ack ctrl_rdata[*]}]
set_output_delay {*}$control_outside -min 0.0  [get_ports {ctrl_ack ctrl_rdata[*]}]

# ===== Resets =================================================================

# Both resets are asynchronous and reach only their reset synchronizers in
# this mode. The bound keeps assertion within a core cycle of the port, and
# release is timed from the synchronizer outputs, so hold is not checked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# ===== Crossings between clk and ctrl_clk =====================================

# The control handshake is the only crossing. Request and acknowledge pass
# two-flop synchronizers, and the held address, write data and read data are
# sampled only after the synchronized request or acknowledge, at least two
# cycles of the receiving clock later. A bound of 10 ns on every crossing
# path lets the held buses settle well ahead of that, and hold across the
# asynchronous boundary means nothing.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]

# ===== Scan ports =============================================================

# Scan data carries no function in this mode. Its ports keep the budget of
# the sample interface. Chain 19 is the one on ctrl_clk.
set scan_inputs  [delete_from_list [get_ports dft_scan_in[*]] [get_ports dft_scan_in[19]]]
set scan_outputs [delete_from_list [get_ports dft_scan_out[*]] [get_ports dft_scan_out[19]]]

set_input_delay  {*}$core_outside    -max 4.0 $scan_inputs
set_input_delay  {*}$core_outside    -min 0.0 $scan_inputs
set_output_delay {*}$core_outside    -max 4.0 $scan_outputs
set_output_delay {*}$core_outside    -min 0.0 $scan_outputs
set_input_delay  {*}$control_outside -max 4.0 [get_ports dft_scan_in[19]]
set_input_delay  {*}$control_outside -min 0.0 [get_ports dft_scan_in[19]]
set_output_delay {*}$control_outside -max 4.0 [get_ports dft_scan_out[19]]
set_output_delay {*}$control_outside -min 0.0 [get_ports dft_scan_out[19]]
