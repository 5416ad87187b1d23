# -----------------------------------------------------------------------------
# rast_part_shift.sdc
# Partition constraints, scan shift mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ===== Clock clk ==============================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ===== Variation ==============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ===== Mode ===================================================================

# Scan enable is left free and timed as a data input at the test clock (its
# input delay is with the scan ports below), so that its switch between shift
# and capture and the capture paths are checked in this mode. The partition
# has no reset synchronizer, so it has no test mode port.

# ===== Electrical =============================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ===== Ports ==================================================================

# Every port has 16 ns of the 40 ns shift period outside the partition.
set outside [at_mean_arrival clk]

# Reset, synchronized by the top
set_input_delay  {*}$outside -max 16.0 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0  [get_ports rst_n]

# Update ports and their credits
set_input_delay  {*}$outside -max 16.0 [get_ports {upd_valid* upd_bank* upd_addr* upd_weight*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {upd_valid* upd_bank* upd_addr* upd_weight*}]
set_output_delay {*}$outside -max 16.0 [get_ports upd_credit*]
set_output_delay {*}$outside -min 0.0  [get_ports upd_credit*]

# Configuration
set_input_delay  {*}$outside -max 16.0 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0.0  [get_ports cfg_*]

# Frame start and frame data
set_input_delay  {*}$outside -max 16.0 [get_ports frm_start]
set_input_delay  {*}$outside -min 0.0  [get_ports frm_start]
set_output_delay {*}$outside -max 16.0 [get_ports {frm_valid frm_data*}]
set_output_delay {*}$outside -min 0.0  [get_ports {frm_valid frm_data*}]

# Status
set_output_delay {*}$outside -max 16.0 [get_ports {part_busy part_clear_done}]
set_output_delay {*}$outside -min 0.0  [get_ports {part_busy part_clear_done}]

# Scan
set_input_delay  {*}$outside -max 16.0 [get_ports {dft_scan_en dft_scan_in*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {dft_scan_en dft_scan_in*}]
set_output_delay {*}$outside -max 16.0 [get_ports dft_scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports dft_scan_out*]
