# pimc_top, layout flow
source constraints/pimc_top.func.sdc

# Free the scan controls so that shift paths get hold repair. Count them from
# the registers' mean clock arrival, as the channel's flow does, so that the
# 4,800 scan enables at about 590 ps of insertion do not ask for 580 ps of hold
# padding each.
unset_case_analysis [get_ports {scan_mode scan_en}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# scan_en and scan_mode are static within each mode, and the scan outputs are
# gated by scan_mode, so their functional setup is a test path that functional
# mode never uses. Sign-off's mode constraints hold them by case analysis.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
set_false_path -setup -to [get_ports scan_out*]

# scan_clk reaches the registers through the clock mux, which passes
# either it or clk_core, never both at once.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk \
  -group {clk_core clk_half clk_smp clk_half_out clk_smp_out}
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift budgets of every data port on scan_clk beside the functional ones, so
# that hold repair pads them for shift too
set shift_inputs [get_ports {tx_in_tdata* tx_in_tvalid* rx_in_tdata* rx_in_tvalid* s_axil_* scan_in*}]
set shift_inputs [get_ports -filter "direction == input" $shift_inputs]
set shift_outputs [get_ports {tx_in_tready* rx_in_tready* rx_out_* s_axil_* scan_out*}]
set shift_outputs [get_ports -filter "direction == output" $shift_outputs]
set_input_delay -clock scan_clk -max 1500 -add_delay $shift_inputs
set_input_delay -clock scan_clk -min 0 -add_delay $shift_inputs
set_output_delay -clock scan_clk -max 1500 -add_delay $shift_outputs
set_output_delay -clock scan_clk -min 0 -add_delay $shift_outputs

# The timer cuts the loop through the clock mux at the gates, so scan_clk
# reaches only the clk_core registers here. Set the shift minimum of every
# input on clk_core as well, whose edge at its port reaches every register
# through the same mux, gates and tree, so that hold repair pads the inputs
# into the clk_half and clk_smp registers for shift in the same pass as for
# functional mode.
set_input_delay -clock clk_core -min 0 -add_delay $shift_inputs

# scan_in reaches the chains' SI pins only, which functional mode never
# selects. Its functional setup is not checked, because the padding that shift
# hold needs is longer than the core cycle at the slow corner.
set_false_path -setup -from [get_ports scan_in*]
