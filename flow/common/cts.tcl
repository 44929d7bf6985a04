# Clock tree stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

# Share the machine with the other levels' runs
set_thread_count 6

read_db $results/3_place.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl

# Buffer again each input that placement repair left driving logic directly,
# and keep every port buffer through the later repairs, which may remove them
set block [ord::get_db_block]
set port_buffers {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] > 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    puts "Buffered input [get_name $port] again"
  }
  lappend port_buffers [[lindex [$net getITerms] 0] getInst]
}
foreach port [all_outputs] {
  set driver [[[$block findBTerm [get_name $port]] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    lappend port_buffers [$driver getInst]
  }
}
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "Port buffers kept: [llength $port_buffers]"

# Estimate clock wires on M5, which carries the trees, not at the platform's average
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees as the level plans them
source flow/$level/clock.tcl

# Move the port budgets to the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the inputs that the level names behind their port buffers
if {[info exists port_hold_pads]} {
  source flow/common/pad_ports.tcl
  pad_port_hold {*}$port_hold_pads
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners, and legalize. Hold keeps 10 ps in
# hand, because flat timing across the hierarchy reads it a few ps worse.
repair_design
repair_timing -setup
repair_hold -hold_margin 10
detailed_placement
check_placement

# Report timing and the trees
estimate_parasitics -placement
set stage_db $results/4_cts.odb
source flow/common/report.tcl
report_scenes 4_cts
report_clock_trees 4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
