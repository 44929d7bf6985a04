# Synthesis with gatesyn

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, standard cells first for ps and fF
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin, scan and gate cells, and the crowding sizes
set_dont_use $env(SYNTH_DONT_USE)

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with level boundaries left as boxes
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
link_design

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT)

# Write the netlist and the reports
write_netlist -noattr $out/1_synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt
