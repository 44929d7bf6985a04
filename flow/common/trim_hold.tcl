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
      if {[regexp {^((?:port_)?hold[0-9]+)/Y$} $name -> pad] && $previous_pin eq "$pad/A"} {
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

# Worst minimum-delay slack through a pin in one scene, empty where no
# constrained path runs. The pin's slack_min property is the worst over every
# scene of every mode, whichever mode or scene is set, so each scene is asked
# for its own paths.
proc min_slack_in_scene {pin scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $pin -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Minimum-delay slack through a pin by scene, every scene of both modes unless named
proc min_slack_by_scene {pin {scenes {}}} {
  if {![llength $scenes]} {
    set scenes [lmap scene [get_scenes] {get_name $scene}]
  }
  set slacks [dict create]
  foreach scene $scenes {
    set slack [min_slack_in_scene $pin $scene]
    if {$slack ne ""} {
      dict set slacks $scene $slack
    }
  }
  return $slacks
}

# Worst minimum-delay slack through a pin over both modes and their scenes
proc worst_min_slack {pin {scenes {}}} {
  set worst 1e30
  dict for {scene slack} [min_slack_by_scene $pin $scenes] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Hold pad trimming over every mode and corner

# Hold repair pads for the placement and global-route estimates, and on the
# extracted wires many pads keep more hold slack than their own delay. Each
# pad, the one with the most to spare first, is taken out where its slack less
# its own delay stays above the margin in every scene of both modes, and the
# joined net is then timed again in every scene. The removal is undone where
# any hold slack through the joined net drops under the margin, or where setup
# through it ends under the target and worse than before. A pad that cannot
# go is sized down to a smaller delay cell under the same checks. The joined
# nets are returned for routing again. Until then the timer estimates their
# wires from the placement, which on a spread net can give twice the
# capacitance that the router then draws and so hide up to 30 ps of hold
# loss. After routing and extraction, trim_hold_restore therefore undoes the
# trim behind every end that is left under the margin.
proc trim_hold_surplus {setup_scenes setup_target hold_margin {sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}}} {
  set started [clock seconds]
  set block [ord::get_db_block]
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  puts "Trim: hold margin $hold_margin ps in scenes $scenes, setup target $setup_target ps in $setup_scenes"

  # Find the pads and what each keeps over its own delay
  set candidates {}
  set pad_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(port_)?hold[0-9]+$} $name]} {
      continue
    }
    incr pad_count
    set spare [hold_pad_spare $name $scenes]
    if {$spare ne ""} {
      lappend candidates [list $name $spare]
    }
  }
  puts [format "Trim: %d hold pads, %d timed through, found in %d s" $pad_count [llength $candidates] \
    [expr {[clock seconds] - $started}]]

  # Remove or size down, the pad with the most to spare first
  set removed {}
  set resized {}
  set joined {}
  set ::trim_hold_records [dict create]
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $entry 0]
    set spare [hold_pad_spare $name $scenes]
    if {$spare eq ""} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {$spare >= $hold_margin} {
      set net [remove_hold_pad $name $scenes $setup_scenes $setup_target $hold_margin]
      if {$net ne ""} {
        lappend removed [list $name $master]
        lappend joined $net
        continue
      }
    }
    if {[regexp {^(HB[0-9]xp67)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
      foreach smaller [lrange $sizes 0 [lsearch $sizes $size]-1] {
        if {[size_hold_pad $name $smaller$flavour $scenes $setup_scenes $setup_target $hold_margin]} {
          lappend resized [list $name $master $smaller$flavour]
          break
        }
      }
    }
  }

  puts [format "Trim: %d of %d hold pads removed, %d sized down, in %d s" [llength $removed] $pad_count \
    [llength $resized] [expr {[clock seconds] - $started}]]
  set ::trim_hold_removed $removed
  set ::trim_hold_resized $resized
  return [lsort -unique $joined]
}

# Least over the scenes of a pad's minimum slack less its own delay, empty
# where no constrained path runs through it
proc hold_pad_spare {name scenes} {
  set spare ""
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene]
    foreach path $paths {
      set delay ""
      set previous ""
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$pin_name eq "$name/Y" && $previous ne ""} {
          set delay [expr {$arrival - $previous}]
        }
        set previous [expr {$pin_name eq "$name/A" ? $arrival : ""}]
      }
      if {$delay eq ""} {
        continue
      }
      set value [expr {[get_property $path slack] - $delay}]
      if {$spare eq "" || $value < $spare} {
        set spare $value
      }
    }
  }
  return $spare
}

# Worst slack through some pins by scene, of either delay
proc slack_by_scene {pins delay scenes} {
  set slacks [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $delay -through $pins -scenes $scene] {
      set slack [get_property $path slack]
      if {![dict exists $slacks $scene] || $slack < [dict get $slacks $scene]} {
        dict set slacks $scene $slack
      }
    }
  }
  return $slacks
}

# Whether hold stays above the margin, or setup above the target, in every
# scene, or where it was already under them and may stay, no worse than before
proc slacks_kept {before after floor {as_before 1}} {
  dict for {scene new} $after {
    if {$new >= $floor} {
      continue
    }
    if {!$as_before || ![dict exists $before $scene] || $new < [dict get $before $scene] - 0.05} {
      return 0
    }
  }
  return 1
}

# Remove one pad, joining its loads to its input net, and keep the removal
# only where timing allows; returns the joined net or an empty string
proc remove_hold_pad {name scenes setup_scenes setup_target hold_margin} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net isSpecial] || [$out_net getBTermCount] > 0
      || [$inst isDoNotTouch]} {
    return ""
  }
  set loads [lsearch -all -inline -not -exact [$out_net getITerms] [$inst findITerm Y]]
  if {[$in_net isDoNotTouch] || [$out_net isDoNotTouch]
      || [llength [lmap iterm $loads {if {[[$iterm getInst] isDoNotTouch]} {set iterm} else continue}]]} {
    return ""
  }
  set pad_pin [get_pins $name/Y]
  set load_pins [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == input"]
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
  set hold_before [slack_by_scene $pad_pin min $scenes]
  set setup_before [slack_by_scene $pad_pin max $setup_scenes]
  if {[llength $driver_pin]} {
    set driver_hold_before [slack_by_scene $driver_pin min $scenes]
    set driver_setup_before [slack_by_scene $driver_pin max $setup_scenes]
  }

  # Join the loads to the input net and time them again
  set place [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  set kept [expr {[slacks_kept $hold_before [slack_by_scene $load_pins min $scenes] $hold_margin 0]
    && [slacks_kept $setup_before [slack_by_scene $load_pins max $setup_scenes] $setup_target]}]
  if {$kept && [llength $driver_pin]} {
    set kept [expr {[slacks_kept $driver_hold_before [slack_by_scene $driver_pin min $scenes] $hold_margin]
      && [slacks_kept $driver_setup_before [slack_by_scene $driver_pin max $setup_scenes] $setup_target]}]
  }
  if {$kept} {
    dict set ::trim_hold_records $name [list [[lindex $place 0] getName] {*}[lrange $place 1 end] [$in_net getName] \
      [$out_net getName] [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    odb::dbNet_destroy $out_net
    return [$in_net getName]
  }

  # Put the pad back as it stood
  lassign $place master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  return ""
}

# Size one pad down and keep the smaller cell only where timing allows
proc size_hold_pad {name cell scenes setup_scenes setup_target hold_margin} {
  set inst [get_cells $name]
  set original [get_property $inst ref_name]
  set pins [get_pins $name/Y]
  set hold_before [slack_by_scene $pins min $scenes]
  set setup_before [slack_by_scene $pins max $setup_scenes]
  replace_cell $inst $cell
  if {[slacks_kept $hold_before [slack_by_scene $pins min $scenes] $hold_margin]
      && [slacks_kept $setup_before [slack_by_scene $pins max $setup_scenes] $setup_target]} {
    return 1
  }
  replace_cell $inst $original
  return 0
}

# Undo the trim behind every end whose hold, timed again on the routed and
# extracted wires, is under the margin: put back each removed pad that fed
# the end's fan-in and size back each pad in it. Returns the nets to route again.
proc trim_hold_restore {hold_margin {scenes {}}} {
  set block [ord::get_db_block]
  if {![llength $scenes]} {
    set scenes [lmap scene [get_scenes] {get_name $scene}]
  }
  set ends [find_timing_paths -path_delay min -scenes $scenes -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $hold_margin]
  set cone [dict create]
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    foreach inst [get_fanin -to $end_pin -flat -only_cells] {
      dict set cone [get_full_name $inst] 1
    }
    dict set cone [get_full_name [get_property $end_pin instance]] 1
  }
  set nets {}
  set restored 0
  # Undo the removals latest first, so that a chain comes back as it stood. A
  # pad whose input net went with a later removal that stays joins the net
  # that now feeds its loads.
  foreach name [lreverse [dict keys $::trim_hold_records]] {
    lassign [dict get $::trim_hold_records $name] master location orient status in_name out_name loads
    if {![llength [lmap load $loads {if {[dict exists $cone [lindex $load 0]]} {set load} else continue}]]} {
      continue
    }
    # Keep only the loads that still stand, since a later removal that stays
    # may have taken a pad among them
    set loads [lmap load $loads {expr {[$block findInst [lindex $load 0]] ne "NULL" ? $load : [continue]}}]
    if {![llength $loads]} {
      continue
    }
    set in_net [$block findNet $in_name]
    if {$in_net eq "NULL"} {
      set in_net [[[$block findInst [lindex $loads 0 0]] findITerm [lindex $loads 0 1]] getNet]
      set in_name [$in_net getName]
    }
    set out_net [odb::dbNet_create $block $out_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    foreach load $loads {
      set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
      $iterm disconnect
      $iterm connect $out_net
    }
    dict unset ::trim_hold_records $name
    lappend nets $in_name $out_name
    incr restored
  }
  set sized_back 0
  set kept {}
  foreach entry $::trim_hold_resized {
    lassign $entry name original smaller
    if {[dict exists $cone $name]} {
      replace_cell [get_cells $name] $original
      lappend nets {*}[lmap iterm [[$block findInst $name] getITerms] {
        expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
      }]
      incr sized_back
    } else {
      lappend kept $entry
    }
  }
  set ::trim_hold_resized $kept
  puts "Trim: [llength $ends] ends under $hold_margin ps, $restored pads put back, $sized_back sized back"
  return [lsort -unique $nets]
}
