# pimc_channel setup

# No hardened blocks inside
set block_lefs {}

# Outline, sized at RTL freeze for 62% utilization at an aspect of 1.4
set frozen_die_width 128.304
set frozen_die_height 179.280
set core_margin 1.08

# Accumulator macros
set macro_halo 1.08
set macro_gap 2.16

# Pins by edge, as fractions of the edge from its west end
set pin_groups {
  top    0.46 0.54 {rst_core_n div_sync}
  top    0.00 0.20 {rx_tap_* status* scan_*}
  top    0.05 0.45 {basis_sign_a*}
  top    0.20 0.80 {basis_data* basis_valid}
  top    0.55 0.95 {basis_sign_b*}
  top    0.70 1.00 {coef_* cfg_* acc_*}
  bottom 0.30 0.70 {rx_in_* rx_out_*}
}

# Keep the clock generator out of the scan chains: phase counter, gate state and reset synchronizers
set scan_exclude {u_clock_gen.*}

# Signal routing layers
set signal_layers M2-M5

# Placement
set place_density 0.70
