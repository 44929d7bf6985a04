# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set functional_clocks {clk_core clk_half clk_smp}

# Keep the reset sequencing out of the chains, so that no reset moves with the
# shifted data, and every synchronizer's first stage, which may feed its
# second stage only. Such flops keep SI on their D net.
set stitch_exclude {u_top_reset.* *.meta*}

# Group the scan flops by their functional clock
set by_clock [dict create]
set clock_of [dict create]
set excluded {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set kept 1
  foreach pattern $stitch_exclude {
    if {[string match $pattern $name]} {
      set kept 0
    }
  }
  if {!$kept} {
    lappend excluded $name
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins $name/CLK] clocks] {
    if {[get_name $clock] in $functional_clocks} {
      lappend clocks [get_name $clock]
    }
  }
  if {[llength $clocks] != 1} {
    error "Stitch: $name is clocked by [list $clocks], not by one functional clock"
  }
  dict set clock_of $inst [lindex $clocks 0]
  set box [$inst getBBox]
  dict lappend by_clock [lindex $clocks 0] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order each clock's flops along a serpentine of horizontal stripes, whose
# height balances the hop along a stripe against the hop across it. Each
# serpentine can start at either end of its first or its last stripe.
set serpentines {}
foreach clock $functional_clocks {
  if {![dict exists $by_clock $clock]} {
    continue
  }
  set flops [dict get $by_clock $clock]
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $y_min)}]
  set stripe [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
  set variants {}
  foreach first_east {0 1} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set row [expr {($y - $y_min) / $stripe}]
      lappend keyed [list $row [expr {($row + $first_east) % 2 ? -$x : $x}] $flop]
    }
    set serpentine [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    lappend variants $serpentine [lreverse $serpentine]
  }
  lappend serpentines $variants
}

# Choose the starts by dynamic programming over the clocks in turn, so that
# where a chain passes from one clock to the next, the two flops lie closest
set costs {0 0 0 0}
set choices {}
for {set i 1} {$i < [llength $serpentines]} {incr i} {
  set step_costs {}
  set step_choices {}
  foreach variant [lindex $serpentines $i] {
    set best {}
    set index 0
    foreach before [lindex $serpentines [expr {$i - 1}]] cost $costs {
      lassign [lindex $before end] -> x_end y_end
      lassign [lindex $variant 0] -> x_start y_start
      set total [expr {$cost + abs($x_start - $x_end) + abs($y_start - $y_end)}]
      if {![llength $best] || $total < [lindex $best 0]} {
        set best [list $total $index]
      }
      incr index
    }
    lappend step_costs [lindex $best 0]
    lappend step_choices [lindex $best 1]
  }
  set costs $step_costs
  lappend choices $step_choices
}
set pick [lsearch -exact $costs [tcl::mathfunc::min {*}$costs]]
set picks [list $pick]
foreach step_choices [lreverse $choices] {
  set pick [lindex $step_choices $pick]
  set picks [linsert $picks 0 $pick]
}
set order {}
foreach variants $serpentines pick $picks {
  lappend order {*}[lmap flop [lindex $variants $pick] {lindex $flop 0}]
}

# Cut the order into chains of equal length, the first ones longer by one where it does not divide
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# Return the net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell on a point and connect its pins
proc add_cell {master name x y connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# At the top, a chain's output passes an AND gate with scan_mode, so functional
# mode has no path through it. A channel's outputs are gated at the top.
set gate_outputs [expr {$level eq "pimc_top"}]
if {$gate_outputs} {
  set mode_net [[$block findBTerm scan_mode] getNet]
  set mode_loads [$mode_net getITerms]
  if {[llength $mode_loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $mode_loads 0] getInst] getMaster] getName]]} {
    set mode_net [[[[lindex $mode_loads 0] getInst] findITerm Y] getNet]
  }
}

# Link each chain from its scan_in port through a port buffer to its scan_out port
set report [open $results/reports/scan_chains.txt w]
puts $report [format "%-6s %7s %9s %9s %9s %10s" chain length clk_core clk_half clk_smp wire_um]
set units [[$block getTech] getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # Buffer the input at its pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set pin_box [$in_port getBBox]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set in_buffer [add_cell BUFx4_ASAP7_75t_R "scan_in_buffer_$chain" [$pin_box xMin] [$pin_box yMin] \
    [dict create A $in_net Y $buffered]]
  $in_buffer setDoNotTouch 1

  # Chain the flops, each SI on the QN of the one before
  set previous $buffered
  set counts [dict create clk_core 0 clk_half 0 clk_smp 0]
  set wire 0
  set last_point {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net $inst QN]
    dict incr counts [dict get $clock_of $inst]
    set point [$inst getLocation]
    if {[llength $last_point]} {
      incr wire [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }

  # Drive the output port's buffer from the last flop, through the gate at the top
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_driver [[$out_port getNet] getFirstOutput]
  if {$out_driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$out_driver getInst] getMaster] getName]]} {
    error "Stitch: scan_out\[$chain\] has no port buffer"
  }
  set out_buffer [$out_driver getInst]
  set held [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  if {$gate_outputs} {
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set location [$out_buffer getLocation]
    add_cell AND2x2_ASAP7_75t_R "scan_out_gate_$chain" [lindex $location 0] [lindex $location 1] \
      [dict create A $previous B $mode_net Y $gated]
    $out_input connect $gated
  } else {
    $out_input connect $previous
  }
  $out_buffer setDoNotTouch $held

  puts $report [format "%-6d %7d %9d %9d %9d %10.0f" $chain [llength $flops] [dict get $counts clk_core] \
    [dict get $counts clk_half] [dict get $counts clk_smp] [expr {double($wire) / $units}]]
}
puts $report "flops left out of the chains: [llength $excluded]"
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report
puts "Stitch: $total flops in $chain_count chains, [llength $excluded] left out"
