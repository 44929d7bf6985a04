# pimc_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Find the channels and the SRAMs by their masters
set channels {}
set srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "pimc_channel"} {
    lappend channels $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set channel_master [[lindex $channels 0] getMaster]
set channel_width [microns [$channel_master getWidth]]
set channel_height [microns [$channel_master getHeight]]

# Size the die from the channel row, the south strip and the north band
set row_width [expr {[llength $channels] * $channel_width + ([llength $channels] - 1) * $plain_channel}]
set die_width [expr {0.432 * ceil(($row_width + 2 * $edge_margin) / 0.432)}]
set die_height [expr {2.16 * ceil(($south_strip + $channel_height + $band_height) / 2.16)}]
set band_south [expr {$south_strip + $channel_height}]
puts [format "Outline: %.3f x %.3f um, north band from %.3f um" $die_width $die_height $band_south]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the channels in a row along the south edge, west to east, all in one orientation
set x $edge_margin
foreach channel $channels {
  place_macro -macro_name [$channel getName] -location [list $x $south_strip] -orientation R0 -exact
  set x [expr {$x + $channel_width + $plain_channel}]
}

# Place the SRAMs along the north edge from the east end: capture buffer, then refinement.
# Their M4 pins stay on the M4 tracks with the origin on a multiple of 0.048 um.
set sram_order {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set x [expr {$die_width - $core_margin}]
set north [expr {$die_height - $core_margin}]
foreach master_name $sram_order {
  foreach sram $srams {
    if {[[$sram getMaster] getName] ne $master_name} {
      continue
    }
    set width [microns [[$sram getMaster] getWidth]]
    set height [microns [[$sram getMaster] getHeight]]
    set x [expr {$x - $width}]
    set y [expr {0.048 * floor(($north - $height) / 0.048)}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x - $sram_gap}]
  }
}

# Cut the rows round the blocks and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the supply grid
source flow/pimc_top/grid.tcl

# Place clk_core at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Place the TX pins on the west edge of the band
set_io_pin_constraint -pin_names [get_ports {tx_in_*}] -region [format "left:%.3f-%.3f" $band_south $die_height]

# Place each channel's RX pins on the south edge under it
foreach channel $channels {
  set index [string index [$channel getName] end]
  set names {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend names rx_in_tdata\[$bit\] rx_out_tdata\[$bit\]
  }
  foreach port {rx_in_tvalid rx_in_tready rx_out_tvalid} {
    lappend names $port\[$index\]
  }
  set west [microns [[$channel getBBox] xMin]]
  set region [format "bottom:%.3f-%.3f" $west [expr {$west + $channel_width}]]
  set_io_pin_constraint -pin_names [get_ports $names] -region $region
}

# Place the rest by interface on the north edge
foreach {edge from to patterns} $pin_groups {
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
