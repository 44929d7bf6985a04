# Release 1.1 functional ECO on the routed top
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $::env(ECO_RELEASE)/6_final.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# Time the shift mode too, as the release's timing ECO did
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

set block [ord::get_db_block]

# Take the fill out; it goes back after the change
remove_fillers

# Note every cell's master, place and status, to prove that none moves
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Time the released wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes eco_before

# Find a net of the released netlist and check its driver and loads
proc released_net {name driver master loads} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the released database"
  }
  set found_driver ""
  set found_loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set found_driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    } else {
      lappend found_loads $pin
    }
  }
  if {$found_driver ne [list $driver $master]} {
    error "ECO: $name is driven by $found_driver, not $driver ($master)"
  }
  if {$loads ne "*" && [lsort $found_loads] ne [lsort $loads]} {
    error "ECO: $name feeds [lsort $found_loads], not [lsort $loads]"
  }
  puts "ECO: $name from $driver ($master) to [lsort $found_loads]"
  return $net
}

# The REFINE read accept term of the released netlist: the refinement-memory
# address decode and no capture or refinement busy, into the read state
# machine (through an inverter) and the refinement-memory bus enable
set refine_accept [released_net _07499_ _41683_ AND5x1_ASAP7_75t_R {_41684_/A _42716_/B}]

# STATUS bit 2, inverted: neither phase CLEAR nor LOAD of the refinement unit, no load command waiting
set no_load [released_net _07510_ _41694_ AND4x1_ASAP7_75t_R *]

# Start the incremental routing before the netlist changes
global_route -start_incremental

# Gate the accept term with no load shown, so that a REFINE read during a load
# takes the refusal branch, with SLVERR and read data 0
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $gate_master eco_refine_load_gate]
set gated_accept [odb::dbNet_create $block eco_refine_accept]
foreach pin {_41684_/A _42716_/B} {
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  $iterm disconnect
  $iterm connect $gated_accept
}
[$gate findITerm A] connect $refine_accept
[$gate findITerm B] connect $no_load
[$gate findITerm Y] connect $gated_accept
global_connect

# Place the gate at the middle of the cells it joins, then legalize it alone
set near {_41683_ _41684_ _42716_ _41694_}
set x 0
set y 0
foreach name $near {
  lassign [[$block findInst $name] getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
$gate setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
$gate setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    $inst setPlacementStatus [lindex [dict get $released $name] 2]
  }
}
lassign [$gate getLocation] gate_x gate_y
set microns [$block getDbUnitsPerMicron]
puts [format "ECO: %s (%s) placed at %.3f %.3f um" [$gate getName] [$gate_master getName] \
  [expr {double($gate_x) / $microns}] [expr {double($gate_y) / $microns}]]

# Time the change on the released wires and the new ones' estimate
set touched [dict create]
foreach net [list $refine_accept $no_load $gated_accept] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes eco_routed

# Count the ends that miss setup at SS, or hold in any scene by the 10 ps
# that the release keeps in hand
proc count_misses {} {
  set setup [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 10]]
  puts "ECO: $setup setup and $hold hold ends to repair"
  list $setup $hold
}
lassign [count_misses] setup_misses hold_misses

# Repair what the change moved with new cells only: the released cells are
# kept as they are, neither resized nor moved
if {$setup_misses + $hold_misses > 0} {
  set_dont_touch [get_cells [dict keys $released]]
  global_route -start_incremental
  if {$setup_misses > 0} {
    repair_timing -setup -skip_cell_moves -skip_pin_swap
  }
  if {$hold_misses > 0} {
    repair_hold -hold_margin 10
  }
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [lindex [dict get $released $name] 2]
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco_repair_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  unset_dont_touch [get_cells [dict keys $released]]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  lassign [count_misses] setup_misses hold_misses
}

# Report the worst paths through the gate, setup at SS and hold in every scene
set gate_output [get_pins eco_refine_load_gate/Y]
foreach {check delay scenes} {setup max SS hold min {SS FF shift_SS shift_FF}} {
  foreach scene $scenes {
    set path [find_timing_paths -through $gate_output -path_delay $delay -scenes $scene]
    if {![llength $path]} {
      error "ECO: no $check path through the gate in scene $scene"
    }
    puts [format "ECO: gate path %s %s slack %.1f ps, %s to %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -through $gate_output -path_delay max -format full_clock_expanded > $results/reports/eco_gate_setup.txt
report_checks -through $gate_output -path_delay min -format full_clock_expanded > $results/reports/eco_gate_hold.txt

# Prove that every released cell keeps its master, place and status
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    puts "ECO: released cell $name changed: [dict get $released $name]"
    incr changed
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "ECO: [llength $added] cells added: [join $added {, }]"
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
if {$changed > 0} {
  error "ECO: $changed released cells changed"
}

# Fill the rows again, and check the placement and the wiring
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $results/reports/6_final_drc.rpt

# Save before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Extract, and report timing on the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set stage_db $results/6_final.odb
source flow/common/report.tcl
report_scenes 6_final
report_clock_trees 6_final
report_cell_usage > $results/reports/6_final_cells.txt
