# pimc_top setup

# Share the machine with the other levels' runs
set_thread_count 6

# Channel views from the routed channel
set channel_views $::env(FLOW_CHANNEL_VIEWS)
read_liberty $channel_views/pimc_channel_$corner.lib
set block_lefs [list $channel_views/pimc_channel.lef]

# Outline: channel row over a south strip, north band, all on the top's track and row grid
set core_margin 1.08
set south_strip 10.8
set plain_channel 10.368
set edge_margin 10.368
set band_height 100.0

# SRAMs in the east of the band along the north edge, pins facing west
set sram_gap 15.12
set macro_halo 2.16

# Pins by edge, as fractions of the edge from its west or south end
set pin_groups {
  top  0.40 0.60 {rst_n scan_* clk_half_out clk_smp_out}
  top  0.55 0.75 {s_axil_*}
}

# Keep the clock generator out of the scan chains: phase counter, div_sync and slot flag
set scan_exclude {u_clock_gen.*}

# Clock tree: the channel's own mean insertion at SS, read from the routed
# channel's clock report, to which the top's registers are matched behind the
# trunk, and the arrival at the clock gates. The gates' enables come from the
# phase counter, on the late tree beside them, and need about 85 ps of setup,
# while the RX budgets want the divided clocks to start as near the port's
# edge as that allows.
set channel_clock_report [file dirname $channel_views]/reports/6_final_clocks.txt
set report_file [open $channel_clock_report]
set report_text [read $report_file]
close $report_file
if {![regexp {SS\s+clk_core\s+mean arrival\s+([0-9.]+) ps} $report_text -> channel_insertion]} {
  error "no SS clk_core mean arrival in $channel_clock_report"
}
puts "Channel clk_core insertion at SS: $channel_insertion ps"
set gate_insertion 120.0

# The AXI4-Lite port registers' arrival at SS on the placement estimate,
# early enough that their outputs leave within the port budget, and late
# enough to stay within 5% of the clk_half period of their clock's mean
# arrival. The top's other registers lead the channels' by 55 ps, which
# keeps that mean low and the skew between the levels small.
set port_insertion 485.0
set register_lead 55.0

# Signal routing layers
set signal_layers M2-M7

# Placement, keeping the port buffers through repair
set place_density 0.60
set keep_port_buffers 1
