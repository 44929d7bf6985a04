# pimc_channel, functional mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 709.2 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]

# clk_half and clk_smp on the clock gate outputs
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_gen.u_half_gate.u_icg/GCLK]
create_generated_clock -name clk_smp -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clock_gen.u_smp_gate.u_icg/GCLK]
set_clock_uncertainty -setup 43 [get_clocks clk_half]
set_clock_uncertainty -setup 85 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half clk_smp}]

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

# Scan controls held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Reset and phase from the top's clk_core registers, which are far off on long wires
set core_ports [get_ports {rst_core_n div_sync}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 $core_ports
set_input_delay {*}$outside -min 0 $core_ports

# Basis broadcast, launched on the top's clk_smp
set basis_ports [get_ports {basis_data* basis_sign_a* basis_sign_b* basis_valid}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 500 $basis_ports
set_input_delay {*}$outside -min 0 $basis_ports

# The broadcast holds for a whole clk_smp cycle and is captured on the clk_core
# edge two core cycles after its launch, where the phase counter steps from 1 to 2.
set_multicycle_path 2 -setup -end -from $basis_ports -to [get_clocks clk_core]
set_multicycle_path 1 -hold -end -from $basis_ports -to [get_clocks clk_core]

# Coefficient load, configuration and correlation read-back on clk_half
set half_inputs [get_ports {coef_* cfg_* acc_rd_req acc_rd_addr*}]
set half_outputs [get_ports {acc_rd_valid acc_rd_data*}]
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 500 $half_inputs
set_input_delay {*}$outside -min 0 $half_inputs
set_output_delay {*}$outside -max 500 $half_outputs
set_output_delay {*}$outside -min 0 $half_outputs

# Capture tap and status on clk_smp
set smp_outputs [get_ports {rx_tap_* status*}]
set outside [at_mean_arrival clk_smp]
set_output_delay {*}$outside -max 1000 $smp_outputs
set_output_delay {*}$outside -min 0 $smp_outputs

# RX stream: the top's port budgets moved to this pin. The top's budgets count
# from its clk_smp_out port, 200 to 236 ps after its clk_core port at SS and
# 116 to 135 ps at FF, and a port buffer takes up to 50 ps at SS. The trunk
# delivers the clock to this pin 210 to 244 ps after the top's port at SS and
# 137 to 159 ps at FF. The delays below count from this level's clk_smp gate,
# which the timer puts 176 to 201 ps after this pin at SS and 103 to 118 ps at
# FF. Each bound takes the figures that ask the most, rounded to ask more.
set rx_inputs [get_ports {rx_in_tdata* rx_in_tvalid}]
set rx_outputs [get_ports {rx_in_tready rx_out_*}]
set_input_delay -clock clk_smp -max 1750 $rx_inputs
set_input_delay -clock clk_smp -min 0 $rx_inputs
set_output_delay -clock clk_smp -max 2120 $rx_outputs
set_output_delay -clock clk_smp -min 110 $rx_outputs

# Scan data, still timed on clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# scan_in reaches only the chains' SI pins, which functional mode never selects,
# since scan_en is 0 there. The equivalence check proves this: with scan_en held
# at 0 and scan_in left free, the netlist equals the RTL, which has no scan path.
# Setup is not checked, because the padding that shift hold needs is longer than
# the core cycle at the slow corner; hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
