# Minimum slack by mode and scene at hold pads

# Read the routed top with both modes, as its ECO stage times them
source flow/common/setup.tcl
source flow/$level/setup.tcl
set_thread_count 4
read_db $::env(PROBE_DB)
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/common/trim_hold.tcl
set scenes [lmap scene [get_scenes] {get_name $scene}]
puts "Probe: scenes $scenes"

# Pick pads behind scan_in and on chain hops into SI pins
set pads {}
foreach pin [get_fanout -from [get_ports scan_in*] -pin_levels 4] {
  if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> pad] && [llength $pads] < 3} {
    lappend pads $pad
  }
}
set hops 0
foreach pin [get_pins -hierarchical */SI] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $driver] -> pad] && $pad ni $pads} {
    lappend pads $pad
    if {[incr hops] == 3} {
      break
    }
  }
}

# Print the property and the paths of each scene side by side
proc probe_pads {pads tag} {
  foreach pad $pads {
    set pin [get_pins $pad/Y]
    set line [format "%-9s %-10s" $pad $tag]
    foreach mode {func shift} {
      set_mode $mode
      append line [format " prop(%s) %7.2f" $mode [get_property $pin slack_min]]
    }
    set_scene shift_FF
    append line [format " prop(shift_FF) %7.2f |" [get_property $pin slack_min]]
    set_mode func
    foreach scene $::scenes {
      set slack [min_slack_in_scene $pin $scene]
      append line [format " %s %7s" $scene [expr {$slack eq "" ? "-" : [format %.2f $slack]}]]
    }
    puts $line
  }
}

# Compare on the constraints as read
puts "Probe: property after set_mode and set_scene | paths through the pad by scene, ps"
probe_pads $pads read

# Show one pad's paths by scene as the timer reports them
set pad [lindex $pads end]
foreach scene $scenes {
  puts "Probe: report_checks -path_delay min -through $pad/Y -scenes $scene"
  report_checks -path_delay min -through [get_pins $pad/Y] -scenes $scene -format end
}
puts "Probe: report_checks -path_delay min -through $pad/Y in mode shift, no scene named"
set_mode shift
report_checks -path_delay min -through [get_pins $pad/Y] -format end
set_mode func

# Tighten hold in the shift mode alone, by 100 ps on scan_clk, to see
# which modes the property follows
set_mode shift
set_clock_uncertainty -hold 108 [get_clocks scan_clk]
set_mode func
probe_pads $pads shift+100
puts "Probe: fixed procedure on the tightened shift mode, ps"
foreach pad $pads {
  set line [format "%-9s %-10s" $pad shift+100]
  dict for {scene slack} [min_slack_by_scene [get_pins $pad/Y]] {
    append line [format " %s %7.2f" $scene $slack]
  }
  puts $line
}

# Tighten hold in the flow's mode alone as well
set_clock_uncertainty -hold 208 [get_clocks scan_clk]
foreach clock {clk_core clk_half clk_smp} {
  set_clock_uncertainty -hold 208 [get_clocks $clock]
}
probe_pads $pads func+200

# Compare the fixed procedure with the paths on the constraints as read
set_clock_uncertainty -hold 8 [get_clocks {scan_clk clk_core clk_half clk_smp}]
set_mode shift
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_mode func
puts "Probe: fixed procedure, worst by scene and overall, ps"
foreach pad $pads {
  set by_scene [min_slack_by_scene [get_pins $pad/Y]]
  set line [format "%-9s" $pad]
  dict for {scene slack} $by_scene {
    append line [format " %s %7.2f" $scene $slack]
  }
  append line [format " worst %7.2f" [worst_min_slack [get_pins $pad/Y]]]
  puts $line
}
