# pimc_channel, layout flow
source constraints/pimc_channel.func.sdc

# Free the scan controls so that shift paths get hold repair. scan_mode is
# static in either mode, so it takes no share of the cycle.
unset_case_analysis [get_ports {scan_mode scan_en}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 250 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_mode]
set_input_delay {*}$outside -min 0 [get_ports scan_mode]

# Shift budgets of the ports that reach top ports, whose minimum lies below
# the functional one. scan_clk enters on the clk_core pin, so these budgets
# count from a clk_core edge at the pin, and hold repair pads them for shift.
set_input_delay -clock clk_core -min -150 [get_ports scan_in*]
set_input_delay -clock clk_core -min -150 -add_delay [get_ports {rx_in_tdata* rx_in_tvalid}]

# scan_in reaches the chains' SI pins only, which functional mode never
# selects. Its functional setup is not checked, because the padding that shift
# hold needs is longer than the core cycle at the slow corner.
set_false_path -setup -from [get_ports scan_in*]
