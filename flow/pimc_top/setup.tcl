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
# while the port budgets, which count from the forwarded clocks, want the
# divided clocks to start as near the port's edge as that allows.
set channel_clock_report [file dirname $channel_views]/reports/6_final_clocks.txt
set report_file [open $channel_clock_report]
set report_text [read $report_file]
close $report_file
if {![regexp {SS\s+clk_core\s+mean arrival\s+([0-9.]+) ps} $report_text -> channel_insertion]} {
  error "no SS clk_core mean arrival in $channel_clock_report"
}
puts "Channel clk_core insertion at SS: $channel_insertion ps"
set gate_insertion 100.0

# The AXI4-Lite port registers' arrival at SS on the placement estimate,
# early enough that their outputs leave within the port budget, and late
# enough to stay within 5% of the clk_half period of their clock's mean
# arrival. The top's other registers lead the channels' by 55 ps, which
# keeps that mean low and the skew between the levels small.
set port_insertion 485.0
set register_lead 55.0

# The AXI4-Lite inputs need pads for shift-mode hold into registers that their
# valid and ready inputs also reach through deep logic, and the functional
# budget on clk_half_out leaves too little setup for pads behind the join.
# Pad them at the port for hold at FF with a 10 ps margin, each delay cell
# taken as 27 ps, as far as setup at SS keeps 20 ps, each cell taken as 68 ps.
set port_hold_pads {FF 10 27 SS 20 68 s_axil_*}

# Planned insertion from the clock port to each channel's clock pin: the port
# to the root mux and the root to the pins over the trunk
set trunk_insertion 240.0

# Ideal clocks at placement, each clock pin at its planned insertion and the
# ports' edges untouched: at a channel's clock pin the trunk's and the
# channel's own, since the timer takes a block's pin latency as its
# registers' and subtracts the view's clock tree path; the clock gates' and the AXI4-Lite
# port registers' own targets, the latter with every clk_half register that
# drives an AXI4-Lite output; and the other registers behind the channels by
# the lead
proc place_clock_latency {} {
  set registers [expr {$::trunk_insertion + $::channel_insertion - $::register_lead}]
  set_clock_latency $registers [all_registers -clock_pins]
  set_clock_latency [expr {$::trunk_insertion + $::channel_insertion}] [get_pins u_ch*/clk_core]
  set_clock_latency $::gate_insertion [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "name == CLK && full_name =~ u_clock_gen.*"]
  set port_pins [get_pins -hierarchical u_axil_port.*/CLK]
  foreach start [get_fanin -to [get_ports -filter "direction == output" s_axil_*] -startpoints_only] {
    set clock_pin [get_pins -quiet [get_name [get_property $start instance]]/CLK]
    if {[llength $clock_pin]} {
      lappend port_pins $clock_pin
    }
  }
  set_clock_latency $::port_insertion $port_pins
  puts [format "Placement clock latency: registers %.1f ps, channel registers %.1f ps, gates %.1f ps, AXI4-Lite port %.1f ps (%d pins)" \
    $registers [expr {$::trunk_insertion + $::channel_insertion}] $::gate_insertion $::port_insertion [llength $port_pins]]
}

# Signal routing layers
set signal_layers M2-M7

# Placement, keeping the port buffers through repair
set place_density 0.60
set keep_port_buffers 1
