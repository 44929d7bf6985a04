# pimc_channel, scan shift mode
source /opt/signoff/sdc.tcl

# scan_clk, which reaches the channel on its clk_core pin
create_clock -name scan_clk -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take 10% on the accumulator macros, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift: every register on scan_clk, gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Phase from the top, held low there
# The top forces div_sync low while scan_mode is high, so that no stale pulse
# reloads the phase counter at scan exit.
set_case_analysis 0 [get_ports div_sync]

# Reset from the top's register on the same scan_clk tree, as in functional mode
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 400 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Basis broadcast, coefficient load, configuration and correlation read-back,
# to and from the top's registers on the same tree
set inner_inputs [get_ports {basis_* coef_* cfg_* acc_rd_req acc_rd_addr*}]
set inner_outputs [get_ports {acc_rd_valid acc_rd_data*}]
set_input_delay {*}$outside -max 500 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 500 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Capture tap and status, into the top's capture buffer and register block
set tap_outputs [get_ports {rx_tap_* status*}]
set_output_delay {*}$outside -max 1000 $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs

# RX stream and scan data, which reach top ports through port buffers only:
# the top's shift budget moved to this pin by the trunk (215 to 240 ps at SS,
# 140 to 150 ps at FF) and the port buffer (up to 50 ps at SS)
set shift_inputs [get_ports {rx_in_tdata* rx_in_tvalid scan_in*}]
set shift_outputs [get_ports {rx_in_tready rx_out_* scan_out*}]
set_input_delay -clock scan_clk -max 1335 $shift_inputs
set_input_delay -clock scan_clk -min -150 $shift_inputs
set_output_delay -clock scan_clk -max 1740 $shift_outputs
set_output_delay -clock scan_clk -min 140 $shift_outputs
