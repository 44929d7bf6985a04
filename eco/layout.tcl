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

# Note every cell's master, place and status, to prove that none changes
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
    if {[$iterm isOutputSignal]} {
      set found_driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    } else {
      lappend found_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$found_driver ne [list $driver $master]} {
    error "ECO: $name is driven by $found_driver, not $driver ($master)"
  }
  if {[lsort $found_loads] ne [lsort $loads]} {
    error "ECO: $name feeds [lsort $found_loads], not [lsort $loads]"
  }
  puts "ECO: $name from $driver ($master) to [lsort $found_loads]"
  return $net
}

# The REFINE read accept term of the released netlist is one AND5, _41683_:
# the refinement-memory address decode and no capture or refinement busy
# (memory_busy inverted, on pin A), into the read state machine through an
# inverter and into the refinement-memory bus enable. The netlist already
# holds unit_busy inverted, memory_busy's terms with the load's, so the
# patch is pin A moved from the one net to the other.
set accept_net [released_net _07499_ _41683_ AND5x1_ASAP7_75t_R {_41684_/A _42716_/B}]
set memory_idle [released_net _07494_ _41678_ AND4x1_ASAP7_75t_R {_41683_/A _41695_/B _41697_/A2 _42718_/A}]
set unit_idle [released_net _07511_ _41695_ AND2x2_ASAP7_75t_L {_41697_/B2 _43082_/A load_slew18530/A}]

# Start the incremental routing before the netlist changes
global_route -start_incremental

# Move the accept term's pin A to the unit's idle term
set accept_pin [[$block findInst _41683_] findITerm A]
$accept_pin disconnect
$accept_pin connect $unit_idle
puts "ECO: _41683_/A moved from [$memory_idle getName] to [$unit_idle getName]"

# Route the two nets again
set touched [dict create]
foreach net [list $memory_idle $unit_idle] {
  dict set touched [$net getName] $net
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
# that the release keeps in hand. A repair would need new cells, which a
# change in the metal alone does not place, so a miss stops the stage.
set setup_misses [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 10]]
puts "ECO: $setup_misses setup and $hold_misses hold ends to repair"
if {$setup_misses + $hold_misses > 0} {
  error "ECO: $setup_misses setup and $hold_misses hold ends miss after the change"
}

# Report the worst paths through the moved pin, setup at SS and hold in every scene
set gate_output [get_pins _41683_/A]
foreach {check delay scenes} {setup max SS hold min {SS FF shift_SS shift_FF}} {
  foreach scene $scenes {
    set path [find_timing_paths -through $gate_output -path_delay $delay -scenes $scene]
    if {![llength $path]} {
      error "ECO: no $check path through _41683_/A in scene $scene"
    }
    puts [format "ECO: path through _41683_/A %s %s slack %.1f ps, %s to %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -through $gate_output -path_delay max -format full_clock_expanded > $results/reports/eco_pin_setup.txt
report_checks -through $gate_output -path_delay min -format full_clock_expanded > $results/reports/eco_pin_hold.txt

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
puts "ECO: [llength $added] cells added[expr {[llength $added] ? ": [join $added {, }]" : ""}]"
puts "ECO: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
if {$changed > 0} {
  error "ECO: $changed released cells changed"
}

# Check the placement, fill included, and the wiring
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
