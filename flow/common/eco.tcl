# Timing ECO on the routed database

# Set up the routing of the repaired nets
source $platform/setRC.tcl
lassign [split $signal_layers -] bottom_layer top_layer
set top_index [string range $top_layer 1 end]
set_routing_layers -signal $signal_layers -clock M[expr {$top_index - 1}]-$top_layer
set_global_routing_layer_adjustment $signal_layers 0.25

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes 5_3_eco_before

# Count the ends that miss setup at SS, or hold in any scene by the 10 ps that
# the earlier stages keep in hand
proc count_eco_misses {} {
  set setup [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 10]]
  puts "ECO: $setup setup and $hold hold ends to repair"
  list $setup $hold
}
lassign [count_eco_misses] setup_misses hold_misses

# A level may adjust its clock tree on the routed wires first, by a procedure
# eco_clock_step that returns how many cells it changed
set clock_step [llength [info procs eco_clock_step]]

if {$setup_misses + $hold_misses > 0 || $clock_step} {
  set block [ord::get_db_block]

  # Note each cell's master and place, to find what the repair changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Adjust the clock where the level asks for it, and repair on the extracted wires
  global_route -start_incremental
  if {$clock_step} {
    puts "ECO: [eco_clock_step] clock cells changed"
    lassign [count_eco_misses] setup_misses hold_misses
  }
  if {$setup_misses > 0} {
    repair_timing -setup -skip_cell_moves
  }
  if {$hold_misses > 0} {
    repair_hold -hold_margin 10
  }

  # Take back hold pads where the level asks for it
  set joined_nets {}
  if {[info exists eco_trim_hold]} {
    source flow/common/trim_hold.tcl
    set joined_nets [trim_hold_padding {*}$eco_trim_hold]
  }

  # Take out the hold pads that no mode or corner needs, where the level asks for it
  if {[info exists eco_trim_surplus]} {
    source flow/common/trim_hold.tcl
    lappend joined_nets {*}[trim_hold_surplus {*}$eco_trim_surplus]
  }

  # Legalize only the new and resized cells, and then release the cells locked
  # for it, or every locked cell where the level sets eco_release_locked
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {[info exists eco_release_locked] && $eco_release_locked && [$inst getPlacementStatus] eq "LOCKED"} {
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved, and route them again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $joined_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_placement

  # Put pads back behind the ends that the routed wires leave under the hold
  # margin, since the trim judged the joined nets on estimated wires
  if {[info exists eco_trim_surplus]} {
    for {set pass 1} {$pass <= 3} {incr pass} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
      global_route -start_incremental
      set placed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
      set restored [trim_hold_restore [lindex $eco_trim_surplus 2]]
      if {[llength $restored] == 0} {
        global_route -end_incremental
        break
      }
      foreach name $restored {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      foreach inst $placed {
        $inst setPlacementStatus LOCKED
      }
      detailed_placement
      foreach inst $placed {
        $inst setPlacementStatus PLACED
      }
      global_route -end_incremental
      detailed_route -output_drc $results/reports/5_3_eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
      check_placement
    }
  }
}

# Swap SLVT cells with setup slack to LVT, where the level limits its share
if {[info exists eco_slvt_limit]} {
  source flow/common/swap_vt.tcl
  swap_slvt {*}$eco_slvt_limit
}

# Save before extraction, which drops the router's patches
write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage_db $results/5_3_eco.odb
source flow/common/report.tcl
report_scenes 5_3_eco
