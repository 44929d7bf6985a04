# pimc_top, layout flow
source constraints/pimc_top.func.sdc

# Free the scan controls so that shift paths get hold repair. scan_mode is
# static in either mode, so it takes no share of the cycle.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay -clock clk_core -max 250 [get_ports scan_en]
set_input_delay -clock clk_core -min 0 [get_ports scan_en]
set_input_delay -clock clk_core -max 0 [get_ports scan_mode]
set_input_delay -clock clk_core -min 0 [get_ports scan_mode]

# scan_clk reaches the registers through the clock mux, which passes
# either it or clk_core, never both at once.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk \
  -group {clk_core clk_half clk_smp clk_half_out clk_smp_out}
