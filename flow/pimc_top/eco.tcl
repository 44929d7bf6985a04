# pimc_top timing ECO on the routed database
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/5_2_route.odb

# Free the input ports' hold pads, which the earlier stages kept from resizing,
# so that the trim may take back the ones that setup needs
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_hold* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# Time the shift mode beside the flow's, so that hold repair pads the shift
# budgets of the ports into the clk_half and clk_smp registers. The flow's
# constraints cannot time these, because scan_clk stops at the clock gates,
# where the divided clocks are defined.
read_sdc -mode shift constraints/$level.shift.sdc
foreach corner $scene_corners {
  set corner_libraries [lmap library [get_libs asap7sc7p5t_*_${corner}_*] {get_name $library}]
  set block_libraries [lmap lef $block_lefs {expr {"[file rootname [file tail $lef]]_$corner"}}]
  define_scene shift_$corner -mode shift -liberty [concat $corner_libraries $macro_libraries $block_libraries]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Balance the AXI4-Lite port registers' leaves on the routed wires. Their leaf
# buffers came out in four sizes, and the leaves behind the larger ones reach
# their registers up to 17 ps before the branch's latest, which puts them more
# than 5% of the clk_half period before the clock's mean arrival. Each leaf
# that is more than 4 ps early gets the tree buffer, of either threshold
# flavour and no wider than its own, that brings it nearest to the branch's
# latest register without passing it by more than 1 ps. The sizes swap in
# place; the router then wires the buffer's nets again with the repair's.
set port_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Functional rising arrival of a clock at a pin at SS, in ps
proc port_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(clk_half \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_half arrival at [get_full_name $pin]"
  }
  return $early
}

proc eco_clock_step {} {
  set_mode func
  set_case_analysis 0 [get_ports scan_mode]
  # The port registers, as the tree found them
  set port_pins [get_pins -hierarchical u_axil_port.*/CLK]
  foreach pin [get_fanin -to [get_ports -filter "direction == output" s_axil_*] -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]] && $pin ni $port_pins} {
      lappend port_pins $pin
    }
  }
  set leaves [dict create]
  set latest -1e30
  foreach pin $port_pins {
    dict lappend leaves [get_name [get_nets -of_objects $pin]] $pin
    set latest [expr {max($latest, [port_clock_arrival $pin])}]
  }
  set changed 0
  dict for {net pins} $leaves {
    # Only a leaf that drives port registers alone
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $loads] != [llength $pins]} {
      continue
    }
    set leaf_arrival [tcl::mathfunc::min {*}[lmap pin $pins {port_clock_arrival $pin}]]
    if {$latest - $leaf_arrival <= 4.0} {
      continue
    }
    set driver [get_property [get_pins -of_objects [get_nets $net] -filter "direction == output"] instance]
    set original [get_property $driver ref_name]
    set best $original
    set best_arrival $leaf_arrival
    set width [[[[ord::get_db_block] findInst [get_name $driver]] getMaster] getWidth]
    foreach cell $::port_leaf_buffers {
      # No wider than the buffer in place, so that it stays legal where it stands
      if {[[[ord::get_db] findMaster $cell] getWidth] > $width} {
        continue
      }
      replace_cell $driver $cell
      set arrival [tcl::mathfunc::min {*}[lmap pin $pins {port_clock_arrival $pin}]]
      if {$arrival <= $latest + 1.0 && abs($latest - $arrival) < abs($latest - $best_arrival)} {
        set best $cell
        set best_arrival $arrival
      }
    }
    replace_cell $driver $best
    if {$best ne $original} {
      incr changed
    }
    puts [format "ECO clock: %s (%d registers) %s to %s, from %.1f to %.1f ps against %.1f ps" \
      [get_full_name $driver] [llength $pins] $original $best $leaf_arrival $best_arrival $latest]
  }
  unset_case_analysis [get_ports scan_mode]
  return $changed
}

# Take back hold pads on paths under 5 ps of setup at SS where hold keeps 10 ps
set eco_trim_hold {SS 5 10}

# Take out hold pads that keep a 15 ps margin without them in every mode and
# corner, where setup keeps 5 ps at SS. The final extraction reads some of the
# rerouted nets up to 13 ps worse for hold than the ECO's own.
set eco_trim_surplus {SS 5 15}

# Keep the top's own SLVT share under the specification's 28%: swap cells with
# over 60 ps of setup slack to LVT, 150 at a time, down to 27%
set eco_slvt_limit {27.0 60 150}
source flow/common/eco.tcl
report_clock_trees 5_3_eco
