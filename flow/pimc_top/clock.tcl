# pimc_top clock tree

set block [ord::get_db_block]
set trunk_buffer BUFx16f_ASAP7_75t_L
set feed_buffer BUFx12_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Find the root mux, the clock port and the channels, west to east
set root_mux [$block findInst u_clock_gen.u_root_mux.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
set clock_port_box [[$block findBTerm clk_core] getBBox]
set channels [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "pimc_channel" ? $inst : [continue]}}]]

# Sort the root's loads: channel pins, clock gates and the top's registers
set channel_pins {}
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {[[$inst getMaster] getName] eq "pimc_channel"} {
    lappend channel_pins $pin
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# Place the root mux under the clk_core port on the top row, and the clock
# generator's gates and registers in the rows just below: the main gates,
# the forwarded clocks' gates and the phase counter that drives their enables
set core_box [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set root_x [microns [expr {([$clock_port_box xMin] + [$clock_port_box xMax]) / 2}]]
set root_y [expr {[microns [$core_box yMax]] - $row_height}]
place_inst -name [$root_mux getName] \
  -location [list [expr {$root_x - [microns [[$root_mux getMaster] getWidth]] / 2}] $root_y]
set generator [lmap inst [$block getInsts] {
  expr {[string match u_clock_gen.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach pin $register_pins {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {[string match u_clock_gen.* [$inst getName]]} {
    lappend generator $inst
  }
}
set x [expr {$root_x - 6.0}]
foreach inst $generator {
  place_inst -name [$inst getName] -location [list $x [expr {$root_y - 4 * $row_height}]]
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 0.5}]
}

# Put the path from the clock port to the forwarded clocks' ports on SLVT
# cells, since the AXI4-Lite and stream budgets count from their edges
foreach name {u_clock_gen.u_root_mux.u_mux u_clock_gen.u_half_gate.u_icg u_clock_gen.u_smp_gate.u_icg
    u_clock_gen.u_half_out_gate.u_icg u_clock_gen.u_smp_out_gate.u_icg u_clock_gen.u_half_out_buffer
    u_clock_gen.u_smp_out_buffer} {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
}

# Split the root three ways, each through a buffer beside the mux: the
# gates, the trunk and the top's clk_core registers. The divided clocks then
# start near the root, so that the port budgets on them count from about the
# port's edge, as the channels' budgets assume.
set feed_y [expr {$root_y - 2 * $row_height}]
set gate_feed [insert_buffer -load_pins $gate_pins -buffer_cell $feed_buffer \
  -location [list [expr {$root_x - 2.0}] $feed_y] -buffer_name clock_gate_feed -net_name clock_gate_feed]
set trunk_head [insert_buffer -load_pins $channel_pins -buffer_cell $trunk_buffer \
  -location [list $root_x $feed_y] -buffer_name clock_trunk -net_name clock_trunk]
set register_feed [insert_buffer -load_pins $register_pins -buffer_cell $feed_buffer \
  -location [list [expr {$root_x + 2.0}] $feed_y] -buffer_name clock_register_feed -net_name clock_register_feed]

# Hold the root, the feeds and the clock generator where they were placed
detailed_placement
foreach name [concat [list [$root_mux getName] [get_name $gate_feed] [get_name $trunk_head] [get_name $register_feed]] \
    [lmap inst $generator {$inst getName}]] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Find each channel's clock pin, at the middle of its north edge
set pin_x {}
foreach channel $channels {
  lassign [[$channel findITerm clk_core] getAvgXY] found x y
  lappend pin_x [microns $x]
  set pin_y [microns $y]
}

# Build the trunk as an H-tree on a line just inside the band: one buffer
# at the centre, one between each pair of channels and one over each pin
set bar_y [expr {$pin_y + 3 * $macro_halo}]
set pin_names [lmap channel $channels {expr {"[$channel getName]/clk_core"}}]
set trunk_cells [list $trunk_head]
lappend trunk_cells [insert_buffer -load_pins $pin_names -buffer_cell $trunk_buffer \
  -location [list [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}] $bar_y] \
  -buffer_name clock_trunk -net_name clock_trunk]
foreach {first second} {0 1 2 3} {
  set x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
  lappend trunk_cells [insert_buffer -load_pins [lrange $pin_names $first $second] -buffer_cell $trunk_buffer \
    -location [list $x $bar_y] -buffer_name clock_trunk -net_name clock_trunk]
}
foreach pin $pin_names x $pin_x {
  lappend trunk_cells [insert_buffer -load_pins [list $pin] -buffer_cell $trunk_buffer \
    -location [list $x $bar_y] -buffer_name clock_trunk -net_name clock_trunk]
}

# Keep the hand-built cells, and route the trunk on M6 and M7
set trunk_nets {}
foreach cell [concat $trunk_cells [list $gate_feed $register_feed]] {
  [$block findInst [get_name $cell]] setDoNotTouch 1
}
foreach cell $trunk_cells {
  lappend trunk_nets [[[$block findInst [get_name $cell]] findITerm Y] getNet]
}
set_net_routing -layers M6-M7 [lmap net $trunk_nets {$net getName}]
puts "Clock trunk: [llength $trunk_cells] buffers, [llength $gate_pins] gates at the root"

# Tell whether a cell drives a port
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Find the AXI4-Lite port registers, with every other clk_half register that
# drives an AXI4-Lite output, such as the reset that drops the readies
set half_gate [$block findInst [get_name [get_property [get_property [get_clocks clk_half] sources] instance]]]
set smp_gate [$block findInst [get_name [get_property [get_property [get_clocks clk_smp] sources] instance]]]
set half_net [[$half_gate findITerm GCLK] getNet]
set port_pins [get_pins -hierarchical u_axil_port.*/CLK]
foreach pin [get_fanin -to [get_ports -filter "direction == output" s_axil_*] -startpoints_only] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $half_net
      && $pin ni $port_pins} {
    lappend port_pins $pin
  }
}

# Split each gate's output, beside the gate, into a feed for the AXI4-Lite
# port registers on clk_half and one for its other registers. A forwarded
# clock's own gate, or its buffer, stays on the gate itself, so that the
# forwarded clock leaves near the edge from which the port budgets count.
set gate_nets {}
foreach gate [list $half_gate $smp_gate] name {half smp} {
  set gate_net [[$gate findITerm GCLK] getNet]
  lappend gate_nets [$gate_net getName]
  set port_loads {}
  set register_loads {}
  foreach pin [get_pins -of_objects [get_nets [$gate_net getName]] -filter "direction == input"] {
    set inst [$block findInst [get_name [get_property $pin instance]]]
    if {[drives_port $inst] || ([string match u_clock_gen.* [$inst getName]]
        && [string match ICG* [[$inst getMaster] getName]])} {
      continue
    }
    if {$pin in $port_pins} {
      lappend port_loads $pin
    } else {
      lappend register_loads $pin
    }
  }
  lassign [$gate getLocation] x y
  set location [list [microns $x] [expr {[microns $y] - $row_height}]]
  set feed($name) [get_name [insert_buffer -load_pins $register_loads -buffer_cell $feed_buffer \
    -location $location -buffer_name clock_${name}_feed -net_name clock_${name}_feed]]
  if {[llength $port_loads] > 0} {
    set feed(port) [get_name [insert_buffer -load_pins $port_loads -buffer_cell $feed_buffer \
      -location $location -buffer_name clock_port_feed -net_name clock_port_feed]]
  }
}
foreach name [array names feed] {
  [$block findInst $feed($name)] setDoNotTouch 1
}

# Find the registers that drive the gates' enables, the phase counter among them
set enable_pins {}
foreach pin [get_fanin -to [lmap inst $generator {expr {[string match ICG* [[$inst getMaster] getName]] ? "[$inst getName]/ENA" : [continue]}}] \
    -startpoints_only] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend enable_pins $pin
  }
}

# Build the top's own trees with the tree builder below the feeds. The root,
# the trunk, the gates and their outputs stay as placed. The registers that
# drive the gates' enables are asked for 20 ps before the rest of clk_core,
# because an enable needs about 85 ps of setup, and the builder takes that as
# skew on purpose. Some of them also drive the channels, which keeps the
# offset small against the 120 ps allowed between the levels.
set gate_feed_net [[[$block findInst [get_name $gate_feed]] findITerm Y] getNet]
set_cts_config -skip_nets [concat [list [$root_net getName] [$gate_feed_net getName]] $gate_nets \
  [lmap net $trunk_nets {$net getName}]]
set_clock_latency -20 $enable_pins
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 20 -latency_as_skew

# Give the mean functional arrival at SS of some of the pins, midway between early and late
proc mean_arrival {pins clock} {
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
  set step [expr {max(1, [llength $pins] / 100)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 [lindex $pins $index]}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  unset_case_analysis [get_ports scan_mode]
  expr {$total / $count}
}

# Lengthen a feed by clock buffers until its registers reach the target
proc match_insertion {feed pins clock target} {
  set block [ord::get_db_block]
  set stages 0
  set arrival [mean_arrival $pins $clock]
  while {$target - $arrival > 10.0} {
    set inst [$block findInst $feed]
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    lassign [$inst getLocation] x y
    set cell [insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay]
    lappend ::delay_cells [get_name $cell]
    incr stages
    set arrival [mean_arrival $pins $clock]
  }
  puts [format "Clock delay: %d buffers behind %s, %s registers at %.1f ps against %.1f ps" \
    $stages $feed $clock $arrival $target]
}

# Keep the registers of a clock, leaving out the channels and the AXI4-Lite port registers
proc clock_registers {clock} {
  lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match u_ch* [get_full_name $pin]] || $pin in $::port_pins ? [continue] : $pin}
  }
}

# Delay the gates and the AXI4-Lite port registers to their own targets, and
# match the top's other registers on every clock to the channels' registers,
# which the trunk reaches and which add the channel's own insertion, less the
# lead that the level's setup gives
set_propagated_clock [all_clocks]
set target [expr {[mean_arrival [get_pins u_ch*/clk_core] clk_core] + $channel_insertion - $register_lead}]
set delay_cells {}
match_insertion [get_name $gate_feed] $gate_pins clk_core $gate_insertion
match_insertion $feed(port) $port_pins clk_half $port_insertion
match_insertion [get_name $register_feed] [clock_registers clk_core] clk_core $target
match_insertion $feed(half) [clock_registers clk_half] clk_half $target
match_insertion $feed(smp) [clock_registers clk_smp] clk_smp $target
foreach name $delay_cells {
  [$block findInst $name] setDoNotTouch 1
}
