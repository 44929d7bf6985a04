# Hold pad trimming

# Hold repair pads each end for its worst minimum path in either mode, and a
# later setup repair may size the pads up into faster but steeper cells. Where
# pads are shared behind a gating input, as on the AXI4-Lite write inputs,
# the shared part can then hold more minimum delay than any end needs while
# its slowest path misses setup by a few picoseconds. For each end under the
# setup target, remove pads on its worst path, the largest first, while the
# worst hold slack through the pad over both modes stays above the margin
# with the pad's fast-corner delay taken off. That delay is counted as the
# slow-corner delay over 1.5, below every cell's ratio here (1.6 to 2.4). The
# target leaves room for rerouting the joined nets, whose names are returned.
proc trim_hold_padding {setup_scene setup_target hold_margin {ratio 1.5}} {
  set rerouted {}
  set removed 0
  set ends [lmap path [find_timing_paths -path_delay max -scenes $setup_scene -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_target] {
    get_property $path endpoint
  }]
  # Each end's worst path is found again, since a removal for an earlier end
  # may have taken a pad off this one's path
  foreach end_pin $ends {
    set path [lindex [find_timing_paths -path_delay max -scenes $setup_scene -to $end_pin] 0]
    set slack [get_property $path slack]
    if {$slack >= $setup_target} {
      puts [format "Trim: %s at %.1f ps after the removals for other ends" [get_full_name $end_pin] $slack]
      continue
    }
    # Pads on the path with their delay at the slow corner
    set pads {}
    set previous_arrival ""
    set previous_pin ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {[regexp {^(hold[0-9]+)/Y$} $name -> pad] && $previous_pin eq "$pad/A"} {
        lappend pads [list $pad [expr {$arrival - $previous_arrival}]]
      }
      set previous_arrival $arrival
      set previous_pin $name
    }
    # Remove the largest pads first
    foreach entry [lsort -real -decreasing -index 1 $pads] {
      if {$slack >= $setup_target} {
        break
      }
      lassign $entry pad delay
      set out_pin [get_pins $pad/Y]
      set hold_slack [worst_min_slack $out_pin]
      if {$hold_slack - $delay / $ratio < $hold_margin} {
        continue
      }
      set inst [get_cells $pad]
      if {[llength $inst] != 1} {
        error "trim_hold_padding: pad $pad not found"
      }
      set odb_inst [[ord::get_db_block] findInst $pad]
      foreach iterm [$odb_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend rerouted [$net getName]
        }
      }
      remove_buffers $inst
      incr removed
      set slack [get_property [lindex [find_timing_paths -path_delay max -scenes $setup_scene -to $end_pin] 0] slack]
    }
    puts [format "Trim: %s at %.1f ps after the removals" [get_full_name $end_pin] $slack]
  }
  puts "Trim: $removed hold pads removed"
  return [lsort -unique $rerouted]
}

# Worst minimum-delay slack through a pin over both modes and their scenes
proc worst_min_slack {pin} {
  set worst 1e30
  foreach mode {func shift} {
    set_mode $mode
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  set_mode func
  return $worst
}
