# pimc_top timing ECO on the routed database
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/5_2_route.odb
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
source $platform/setRC.tcl
lassign [split $signal_layers -] bottom_layer top_layer
set top_index [string range $top_layer 1 end]
set_routing_layers -signal $signal_layers -clock M[expr {$top_index - 1}]-$top_layer
set_global_routing_layer_adjustment $signal_layers 0.25

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes 5_3_eco_before

# Count the ends that miss setup at SS, or hold in either mode at either
# corner by the 10 ps that the earlier stages keep in hand
set setup_misses [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 10]]
puts "ECO: $setup_misses setup and $hold_misses hold ends to repair"

if {$setup_misses + $hold_misses > 0} {
  set block [ord::get_db_block]

  # Note each cell's master and place, to find what the repair changes
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires, and legalize only the new and resized cells
  global_route -start_incremental
  if {$setup_misses > 0} {
    repair_timing -setup -skip_cell_moves
  }
  if {$hold_misses > 0} {
    repair_hold -hold_margin 10
  }
  # Take back hold pads on paths under 5 ps of setup where hold leaves room
  source flow/common/trim_hold.tcl
  set joined_nets [trim_hold_padding SS 5 10]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  check_placement
}

# Save before extraction, which drops the router's patches
write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage_db $results/5_3_eco.odb
source flow/common/report.tcl
report_scenes 5_3_eco
report_clock_trees 5_3_eco
