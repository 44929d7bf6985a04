# Hold pads at input ports

# Pad each input that matches the pattern, behind its port buffer, by the worst
# hold slack over every path from it at the hold scene, as far as the setup of
# its longest path at the setup scene allows, so that the pads delay the input's
# own branch and not a path that another input joins later. A pad is taken as
# the delay of one delay cell at each scene, and the pads are kept from resizing.
proc pad_port_hold {scene margin pad_delay setup_scene setup_margin setup_pad_delay pattern} {
  set block [ord::get_db_block]
  set pads 0
  set padded 0
  foreach port [get_ports -filter "direction == input" $pattern] {
    set paths [find_timing_paths -from $port -path_delay min -scenes $scene]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack >= $margin} {
      continue
    }
    set count [expr {int(ceil(($margin - $slack) / $pad_delay))}]

    # Leave the rest to the repair where the input's longest path cannot take it
    set setup_paths [find_timing_paths -from $port -path_delay max -scenes $setup_scene]
    if {[llength $setup_paths] > 0} {
      set setup_slack [get_property [lindex $setup_paths 0] slack]
      set allowed [expr {max(0, int(floor(($setup_slack - $setup_margin) / $setup_pad_delay)))}]
      set count [expr {min($count, $allowed)}]
    }
    if {$count == 0} {
      continue
    }

    # Chain the pads between the port buffer and its loads
    set buffer [[lindex [[[$block findBTerm [get_name $port]] getNet] getITerms] 0] getInst]
    lassign [$buffer getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set net [[$buffer findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }]
      set buffer [$block findInst [get_name [insert_buffer -load_pins $loads -buffer_cell HB4xp67_ASAP7_75t_SL \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_hold -net_name port_hold]]]
      $buffer setDoNotTouch 1
    }
    incr pads $count
    incr padded
    puts [format "Port hold: %s at %.1f ps, %d pads" [get_name $port] $slack $count]
  }
  puts "Port hold: $pads pads behind $padded inputs"
}
