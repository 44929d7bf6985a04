# Placement stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/2_floorplan.odb
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl

# Buffer every port
buffer_ports

# Keep each port buffer where the level asks for it, because setup repair
# may otherwise take it out with the loads that it buffers anew
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set block [ord::get_db_block]
  set port_buffers {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      lappend port_buffers $buffer
    }
  }
  foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
  }
  puts "Port buffers kept: [llength $port_buffers]"
}

# Place with ideal clocks, weighted by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by placement
source flow/common/stitch.tcl

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set stage_db $results/3_place.odb
source flow/common/report.tcl

write_db $results/3_place.odb
write_def $results/3_place.def
