# Swap SLVT logic cells to their LVT twins, those with the most setup slack
# first, until the level's own SLVT share is at most the given percentage. A
# twin has the same footprint and pins, so the routed wires stay as they are.
# Cells on clock nets and cells held by dont_touch keep their flavour.
proc swap_slvt {limit_pct margin_ps batch} {
  set block [ord::get_db_block]
  set logic 0
  set slvt 0
  set candidates [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    incr logic
    if {$flavour eq "SL"} {
      incr slvt
    }
    if {$flavour ne "SL" || [$inst isDoNotTouch]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [get_lib_cells -quiet ${stem}_ASAP7_75t_L]
    if {!$on_clock && [llength $twin]} {
      dict set candidates [$inst getName] [get_name [lindex $twin 0]]
    }
  }
  set needed [expr {$slvt - int(floor($limit_pct / 100.0 * $logic))}]
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  puts [format "SLVT swap: %d of %d logic cells SLVT (%.2f%%), %d candidates, %d to swap for %.1f%%" \
    $slvt $logic [expr {100.0 * $slvt / $logic}] [dict size $candidates] $needed $limit_pct]
  set swapped 0
  while {$swapped < $needed} {
    # Rank what is left by the setup slack through its outputs, on the current timing
    set ranked {}
    dict for {name twin} $candidates {
      set slack 1e9
      foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
      if {$slack >= $margin_ps} {
        lappend ranked [list $slack $name $twin]
      }
    }
    if {![llength $ranked]} {
      break
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set taken [lrange $ranked 0 [expr {min($batch, $needed - $swapped) - 1}]]
    foreach entry $taken {
      lassign $entry slack name twin
      replace_cell [get_cells $name] [get_lib_cells $twin]
      dict unset candidates $name
      incr swapped
    }
  }
  puts [format "SLVT swap: %d cells to LVT, %.2f%% SLVT left; setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $swapped [expr {100.0 * ($slvt - $swapped) / $logic}] $setup_before [worst_slack -max] $hold_before [worst_slack -min]]
  return $swapped
}
