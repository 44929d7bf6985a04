# Clock skew and insertion delay
source scripts/read_timing.tcl
set started [clock seconds]

# Limits in ps: insertion by clock function, in a channel and through the hierarchy, and skew
array set in_channel {clk_core 380 clk_half 450 clk_smp 450}
array set through_hierarchy {clk_core 650 clk_half 765 clk_smp 765}
array set skew_limit {channel 60 top_to_channel 120}

# Take each register's latency midway between its early and late clock arrival.
# Macros are left out, and every register must be clocked on a rising edge.
set latency [dict create]
set clock_of [dict create]
set where [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $cell]
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {[regexp {^(DFFL|SDFL)} $master]} {
    puts "FAIL $name: $master is clocked on the falling edge, which this script does not measure"
    exit 1
  }
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked $name
    continue
  }
  dict set latency $name [expr {($early + $late) / 2.0}]
  dict set clock_of $name [clock_function [get_name [lindex $clocks 0]]]
  if {$level eq "pimc_channel"} {
    dict set where $name channel
  } else {
    dict set where $name [expr {[regexp {^(u_ch[0-9]+)/} $name -> channel] ? $channel : "top"}]
  }
}
say "Registers: [dict size $latency] clocked, [llength $unclocked] without one clock"
if {[llength $unclocked]} {
  say "  first without one clock: [lindex $unclocked 0]"
  miss ${level}_unclocked_registers_[string tolower $corner] "[llength $unclocked] registers without one clock in $mode mode, first [lindex $unclocked 0]"
}

# Keep the count and the largest and smallest skew of a kind of pair, overall and by clock pair
set pair_count [dict create]
set worst [dict create]
set clock_pairs [dict create]
proc note {kind clocks count largest smallest} {
  dict incr ::pair_count $kind $count
  dict set ::clock_pairs $kind $clocks 1
  foreach key [list $kind "$kind {$clocks}"] {
    if {![dict exists $::worst "$key max"] || [lindex $largest 0] > [lindex [dict get $::worst "$key max"] 0]} {
      dict set ::worst "$key max" $largest
    }
    if {![dict exists $::worst "$key min"] || [lindex $smallest 0] < [lindex [dict get $::worst "$key min"] 0]} {
      dict set ::worst "$key min" $smallest
    }
  }
}

# Name the registers behind a list of start or end pins, scan inputs left out
proc registers_at {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set split [string last / $name]
    set cell [string range $name 0 $split-1]
    if {[string range $name $split+1 end] ni {SI SE} && [dict exists $::latency $cell]} {
      lappend found $cell
    }
  }
  lsort -unique $found
}

# Find the flop pairs that share a path inside each level: from each register's
# outputs to the data inputs of the registers that they reach. The fan-out stops
# at a channel's pins, which the next step crosses.
foreach launch [dict keys $latency] {
  set outputs [get_pins -of_objects [get_cells $launch] -filter "direction == output"]
  set kind [expr {[dict get $where $launch] eq "top" ? "top" : "channel"}]
  foreach capture [registers_at [get_fanout -from $outputs -endpoints_only -trace_arcs enabled]] {
    if {$capture eq $launch} {
      continue
    }
    set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
    set pair [list $skew $launch $capture]
    note $kind "[dict get $clock_of $launch] -> [dict get $clock_of $capture]" 1 $pair $pair
  }
}

# Leaf pins on either side of a channel pin: the top's net outside, the port's net inside
proc leaf_pins {net} {
  lmap pin [get_pins -of_objects $net] {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}
}

# Join the registers on either side of each channel pin. Every register that
# reaches the pin shares a path with every register that the pin reaches.
set facing [dict create]
foreach channel $channels {
  foreach pin [get_pins $channel/*] {
    set outside [leaf_pins [get_nets -of_objects $pin]]
    set inside [leaf_pins [get_nets [get_full_name $pin]]]
    if {[get_property $pin direction] eq "input"} {
      set source_pins [lmap leaf $outside {expr {[get_property $leaf direction] eq "output" ? $leaf : [continue]}}]
      set sink_pins $inside
    } else {
      set source_pins [lmap leaf $inside {expr {[get_property $leaf direction] eq "output" ? $leaf : [continue]}}]
      set sink_pins [lmap leaf $outside {expr {[get_property $leaf direction] eq "input" ? $leaf : [continue]}}]
    }
    if {![llength $source_pins] || ![llength $sink_pins]} {
      continue
    }
    set launches [registers_at [get_fanin -to $source_pins -startpoints_only -trace_arcs enabled]]
    set captures [registers_at [get_fanout -from $sink_pins -endpoints_only -trace_arcs enabled]]
    foreach register [concat $launches $captures] {
      if {[dict get $where $register] eq "top"} {
        dict set facing $register 1
      }
    }

    # Take the extremes of each launch and capture clock at this pin
    set ends [dict create]
    foreach side {launch capture} registers [list $launches $captures] {
      foreach register $registers {
        dict lappend ends [list $side [dict get $clock_of $register]] [list [dict get $latency $register] $register]
      }
    }
    foreach launch_key [dict keys $ends {launch *}] {
      set launch_sorted [lsort -real -index 0 [dict get $ends $launch_key]]
      foreach capture_key [dict keys $ends {capture *}] {
        set capture_sorted [lsort -real -index 0 [dict get $ends $capture_key]]
        lassign [lindex $launch_sorted 0] early_launch early_launch_name
        lassign [lindex $launch_sorted end] late_launch late_launch_name
        lassign [lindex $capture_sorted 0] early_capture early_capture_name
        lassign [lindex $capture_sorted end] late_capture late_capture_name
        note top_to_channel "[lindex $launch_key 1] -> [lindex $capture_key 1]" \
          [expr {[llength $launch_sorted] * [llength $capture_sorted]}] \
          [list [expr {$late_capture - $early_launch}] $early_launch_name $late_capture_name] \
          [list [expr {$early_capture - $late_launch}] $late_launch_name $early_capture_name]
      }
    }
  }
}
say "Flop pairs found in [expr {[clock seconds] - $started}] s"

# Report the skew of each kind of pair, both signs, and by launch and capture clock
say ""
say "Skew, capture minus launch latency, in ps ($level, $mode, $corner)"
say [format "%-16s %-24s %8s %9s %9s %7s  %s" pairs clocks count largest smallest limit verdict]
foreach kind {channel top_to_channel top} {
  if {![dict exists $pair_count $kind]} {
    continue
  }
  set limit [expr {[info exists skew_limit($kind)] ? $skew_limit($kind) : ""}]
  foreach clocks [concat all [lsort [dict keys [dict get $clock_pairs $kind]]]] {
    set key [expr {$clocks eq "all" ? $kind : "$kind {$clocks}"}]
    lassign [dict get $worst "$key max"] largest largest_launch largest_capture
    lassign [dict get $worst "$key min"] smallest smallest_launch smallest_capture
    set verdict ""
    if {$limit ne ""} {
      set verdict [expr {$largest <= $limit && $smallest >= -$limit ? "pass" : "MISS"}]
    }
    say [format "%-16s %-24s %8s %9.1f %9.1f %7s  %s" $kind $clocks \
      [expr {$clocks eq "all" ? [dict get $pair_count $kind] : ""}] $largest $smallest $limit $verdict]
    if {$clocks eq "all"} {
      say "    largest:  $largest_launch -> $largest_capture"
      say "    smallest: $smallest_launch -> $smallest_capture"
    }
    if {$verdict eq "MISS"} {
      set figure [expr {abs($largest) > abs($smallest) ? $largest : $smallest}]
      set clock_key [string map {" -> " _to_} $clocks]
      miss ${level}_skew_${kind}_${clock_key}_[string tolower $corner] \
        [format "%.1f ps on %s pairs at %s, limit %d ps" $figure $clocks $corner $limit]
    }
  }
}

# Sort the registers into groups: the channel's alone, or at the top the AXI4-Lite
# port registers, the top registers that exchange data with channels, the other
# top registers and the channel registers
proc group_of {name} {
  if {$::level eq "pimc_channel"} {
    return channel
  } elseif {[dict get $::where $name] ne "top"} {
    return channel
  } elseif {[string match u_axil_port.* $name]} {
    return axi_port
  } elseif {[dict exists $::facing $name]} {
    return channel_facing
  }
  return other_top
}

# Take each channel copy's clock pin arrival from the first cells inside it
set pin_arrival [dict create]
foreach channel $channels {
  set arrivals [lmap load [leaf_pins [get_nets $channel/clk_core]] {
    expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}
  }]
  if {![llength $arrivals]} {
    puts "FAIL $channel: no clock arrival at the cells behind its clk_core pin"
    exit 1
  }
  dict set pin_arrival $channel [tcl::mathfunc::min {*}$arrivals]
  say [format "Clock pin of %s reached at %.1f ps" $channel [dict get $pin_arrival $channel]]
}

# Gather the insertion delay of each group and clock, from the clock port and,
# for channel registers at the top, from their channel's clock pin
set groups [dict create]
dict for {name value} $latency {
  set group [group_of $name]
  set function [dict get $clock_of $name]
  dict lappend groups [list $group $function port] [list $value $name]
  if {$level eq "pimc_top" && $group eq "channel"} {
    set channel [dict get $where $name]
    dict lappend groups [list $group $function pin] [list [expr {$value - [dict get $pin_arrival $channel]}] $name]
  }
}

# Report each group against the limit for its level and origin
say ""
say "Insertion delay of each register, in ps ($level, $mode, $corner)"
say [format "%-16s %-9s %-5s %7s %8s %8s %8s %7s  %s" group clock from count smallest mean largest limit verdict]
foreach key [lsort [dict keys $groups]] {
  lassign $key group function origin
  set entries [lsort -real -index 0 [dict get $groups $key]]
  set values [lmap entry $entries {lindex $entry 0}]
  set largest [lindex $entries end]
  if {$level eq "pimc_channel" || $origin eq "pin"} {
    set limit $in_channel($function)
  } else {
    set limit $through_hierarchy($function)
  }
  set verdict [expr {[lindex $largest 0] <= $limit ? "pass" : "MISS"}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  say [format "%-16s %-9s %-5s %7d %8.1f %8.1f %8.1f %7d  %s" $group $function $origin [llength $values] \
    [lindex $values 0] $mean [lindex $largest 0] $limit $verdict]
  say "    latest: [lindex $largest 1]"
  if {$verdict eq "MISS"} {
    set over [llength [lmap value $values {expr {$value > $limit ? 1 : [continue]}}]]
    miss ${level}_insertion_${group}_${function}_${origin}_[string tolower $corner] \
      [format "%.1f ps at %s, %d of %d registers over %d ps, latest %s" [lindex $largest 0] $corner $over \
      [llength $values] $limit [lindex $largest 1]]
  }
}

# Write the report, list the misses and fail on any
finish $reports/clock_tree_[string tolower $corner].txt "Clock tree of $level at $corner"
