# pimc_top, scan shift mode

# scan_clk through the clock mux to every register
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take 10% on the SRAMs, which have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift: the clock mux on scan_clk, gates open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Block reset
# rst_n is asynchronous and enters the reset synchronizers only, so it keeps
# a bound on its delay there but no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Every other port on the shift budget
set shift_inputs [get_ports {tx_in_tdata* tx_in_tvalid* rx_in_tdata* rx_in_tvalid* s_axil_* scan_in*}]
set shift_inputs [get_ports -filter "direction == input" $shift_inputs]
set shift_outputs [get_ports {tx_in_tready* rx_in_tready* rx_out_* s_axil_* clk_half_out clk_smp_out scan_out*}]
set shift_outputs [get_ports -filter "direction == output" $shift_outputs]
set_input_delay -clock scan_clk -max 1500 $shift_inputs
set_input_delay -clock scan_clk -min 0 $shift_inputs
set_output_delay -clock scan_clk -max 1500 $shift_outputs
set_output_delay -clock scan_clk -min 0 $shift_outputs
