# Placement stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/2_floorplan.odb
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl

# Time placement with the level's planned clock insertion, where it has one,
# so that repair and the placed figures see the clock that the tree will build
if {[llength [info procs place_clock_latency]]} {
  place_clock_latency
}

# Buffer every port
buffer_ports

# Keep each port buffer where the level asks for it, because setup repair
# may otherwise take it out with the loads that it buffers anew
set port_buffers {}
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set block [ord::get_db_block]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
      lappend port_buffers $buffer
    }
  }
  puts "Port buffers kept: [llength $port_buffers]"
}

# Place with ideal clocks, weighted by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by placement
source flow/common/stitch.tcl

# Move each kept port buffer beside its pin and hold it there, so that it
# drives the port's wire rather than its logic's
if {[llength $port_buffers] > 0} {
  set core [$block getCoreArea]
  foreach buffer $port_buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set box [[lindex [[$iterm getNet] getBTerms] 0] getBBox]
      }
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
  }
  detailed_placement
  foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
  }
}

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Join the supply pins of the scan flops and the new buffers
global_connect

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set stage_db $results/3_place.odb
source flow/common/report.tcl

write_db $results/3_place.odb
write_def $results/3_place.def
