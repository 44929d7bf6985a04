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
