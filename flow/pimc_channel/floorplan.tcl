# pimc_channel floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cell area, each flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Keep the outline fixed at RTL freeze, where the cells sized it for the utilization on
# the top's track and row grid, so that a later RTL change moves nothing at the top
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "Outline: %.3f x %.3f um, %.0f um2 of cells at %.1f%% of the core" $die_width $die_height \
  $cell_area [expr {100 * $cell_area / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Stack the accumulator macros at the east edge, mid-height, pins facing west,
# each origin on a multiple of 0.048 um so that their M4 pins stay on the M4 tracks
set core_box [$block getCoreArea]
set core_east [expr {[$core_box xMax] / double($dbu)}]
set core_south [expr {[$core_box yMin] / double($dbu)}]
set core_height [expr {[$core_box dy] / double($dbu)}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set stack_height [expr {[llength $macros] * $macro_height + ([llength $macros] - 1) * $macro_gap}]
set y [expr {$core_south + ($core_height - $stack_height) / 2}]
foreach macro $macros {
  set location [list [expr {$core_east - $macro_width}] [expr {0.048 * round($y / 0.048)}]]
  place_macro -macro_name [$macro getName] -location $location -orientation R0 -exact
  set y [expr {$y + $macro_height + $macro_gap}]
}

# Cut the rows round the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build M1 and M2 rails and M5 straps, which are the supply pins
# The straps stand 2.7 um apart, so that each accumulator macro's M4 bars meet
# three straps of each supply. At 5.4 um the macros' 2 mW each dropped 0.66%
# through the few vias, against the channel's share of 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the macros' M4 supply bars to the straps above them
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Place clk_core at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Place the other pins by interface and edge
foreach {edge from to patterns} $pin_groups {
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
