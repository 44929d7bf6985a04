# pimc_top, functional mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 709.2 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]

# clk_half and clk_smp on the clock gate outputs
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_gen.u_half_gate.u_icg/GCLK]
create_generated_clock -name clk_smp -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clock_gen.u_smp_gate.u_icg/GCLK]
set_clock_uncertainty -setup 43 [get_clocks clk_half]
set_clock_uncertainty -setup 85 [get_clocks clk_smp]

# Forwarded clocks on their output ports
create_generated_clock -name clk_half_out -source [get_pins u_clock_gen.u_half_gate.u_icg/GCLK] \
  -master_clock clk_half -divide_by 1 [get_ports clk_half_out]
create_generated_clock -name clk_smp_out -source [get_pins u_clock_gen.u_smp_gate.u_icg/GCLK] \
  -master_clock clk_smp -divide_by 1 [get_ports clk_smp_out]
set_clock_uncertainty -setup 43 [get_clocks clk_half_out]
set_clock_uncertainty -setup 85 [get_clocks clk_smp_out]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half clk_smp clk_half_out clk_smp_out}]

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

# Scan controls held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Block reset
# rst_n is asynchronous and enters the reset synchronizers only, so it keeps
# a bound on its delay there but no hold check.
set_max_delay 709.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TX in, west edge, on the forwarded clk_smp_out
set tx_inputs [get_ports {tx_in_tdata* tx_in_tvalid*}]
set_input_delay -clock clk_smp_out -max 1280 $tx_inputs
set_input_delay -clock clk_smp_out -min 0 $tx_inputs
set_output_delay -clock clk_smp_out -max 1280 [get_ports tx_in_tready*]
set_output_delay -clock clk_smp_out -min 0 [get_ports tx_in_tready*]

# RX in and corrected RX out, south edge, on the forwarded clk_smp_out
set rx_inputs [get_ports {rx_in_tdata* rx_in_tvalid*}]
set rx_outputs [get_ports {rx_in_tready* rx_out_*}]
set_input_delay -clock clk_smp_out -max 1844 $rx_inputs
set_input_delay -clock clk_smp_out -min 150 $rx_inputs
set_output_delay -clock clk_smp_out -max 1844 $rx_outputs
set_output_delay -clock clk_smp_out -min 0 $rx_outputs

# AXI4-Lite, north edge, on the forwarded clk_half_out
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock clk_half_out -max 710 $axil_inputs
set_input_delay -clock clk_half_out -min 0 $axil_inputs
set_output_delay -clock clk_half_out -max 710 $axil_outputs
set_output_delay -clock clk_half_out -min 0 $axil_outputs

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

# Channel partitions
# The channel's timing view clocks every channel register by its clk_core pin,
# while the transfers below are launched or captured on a divided clock inside
# the channel, whose gate enable opens once in two or four core cycles.
# The channel reads sign copy A for terms 0 to 3, copy B for terms 4 to 7, and the
# low 24 bits of each coefficient part, so its other input pins end no path.
set channel_basis_inputs [get_pins {u_ch*/basis_data* u_ch*/basis_valid}]
set channel_half_inputs [get_pins {u_ch*/coef_valid u_ch*/coef_addr* u_ch*/cfg_* u_ch*/acc_rd_req u_ch*/acc_rd_addr*}]
foreach pin [get_pins {u_ch*/basis_sign_a* u_ch*/basis_sign_b* u_ch*/coef_data*}] {
  regexp {/([a-z_]+)\[([0-9]+)\]$} [get_full_name $pin] -> bus bit
  if {($bus eq "basis_sign_a" && $bit < 8) || ($bus eq "basis_sign_b" && $bit >= 8)} {
    lappend channel_basis_inputs $pin
  } elseif {$bus eq "coef_data" && ($bit % 32) < 24} {
    lappend channel_half_inputs $pin
  }
}
set channel_half_outputs [get_pins {u_ch*/acc_rd_valid u_ch*/acc_rd_data*}]
set channel_smp_inputs [get_pins {u_ch*/rx_in_tdata* u_ch*/rx_in_tvalid}]
set channel_smp_outputs [get_pins {u_ch*/rx_tap_* u_ch*/status* u_ch*/rx_in_tready u_ch*/rx_out_*}]

# The basis broadcast holds for a whole clk_smp cycle and is captured on the clk_core
# edge two core cycles after its launch, where the channel's phase counter steps from 1 to 2.
set_multicycle_path 2 -setup -end -from [get_clocks clk_smp] -to $channel_basis_inputs
set_multicycle_path 1 -hold -end -from [get_clocks clk_smp] -to $channel_basis_inputs

# Coefficient load, configuration and read requests: captured by the channel's clk_half gate enable
set_multicycle_path 2 -setup -end -from [get_clocks clk_half] -to $channel_half_inputs
set_multicycle_path 1 -hold -end -from [get_clocks clk_half] -to $channel_half_inputs

# Read-back data: launched by the channel's clk_half gate enable
set_multicycle_path 2 -setup -start -through $channel_half_outputs -to [get_clocks clk_half]
set_multicycle_path 1 -hold -start -through $channel_half_outputs -to [get_clocks clk_half]

# RX samples into the channel: captured by the channel's clk_smp gate enable
set_multicycle_path 4 -setup -end -from [get_clocks clk_smp_out] -to $channel_smp_inputs
set_multicycle_path 3 -hold -end -from [get_clocks clk_smp_out] -to $channel_smp_inputs

# Capture tap, status and RX outputs: launched by the channel's clk_smp gate enable
# and captured on clk_half in the capture buffer and the register block, or at the RX ports.
set_multicycle_path 2 -setup -start -through $channel_smp_outputs -to [get_clocks clk_half]
set_multicycle_path 1 -hold -start -through $channel_smp_outputs -to [get_clocks clk_half]
set_multicycle_path 4 -setup -start -through $channel_smp_outputs -to [get_clocks {clk_smp clk_smp_out}]
set_multicycle_path 3 -hold -start -through $channel_smp_outputs -to [get_clocks {clk_smp clk_smp_out}]
