# Port timing of the channel, from its layout or from its timing view
set level $::env(CHECK_LEVEL)
set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set_thread_count $::env(HANDOFF_THREADS)
file mkdir $work

# Read the clock period and the output load from the functional constraints
set source [open constraints/$level.func.sdc]
set sdc_text [read $source]
close $source
if {![regexp {create_clock -name clk_core -period ([0-9.]+)} $sdc_text -> period]
    || ![regexp {set_load ([0-9.]+) \[all_outputs\]} $sdc_text -> load]} {
  puts "FAIL constraints/$level.func.sdc gives no clk_core period or output load"
  exit 1
}

# Take the timer's times, which are in seconds, in ps
proc ps {time} {
  sta::time_sta_ui $time
}

if {$view eq "layout"} {
  # Time the routed level at the one corner, as its view was made
  set ::env(FLOW_LEVEL) $level
  source flow/common/setup.tcl
  source flow/$level/setup.tcl
  set_thread_count $::env(HANDOFF_THREADS)
  read_db $::env(CHECK_DB)

  # Setup has read the slow libraries, which serve as the cells' definition only
  set corner $::env(CHECK_CORNER)
  set scene_corners [list $corner]
  source flow/common/corners.tcl
  puts "Port timing of $level at $corner from $::env(CHECK_DB) and $::env(CHECK_SPEF)"

  # Leave the drivers out of the functional constraints, as for the view
  set lines [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell\s}]
  set sdc $work/$level.check_$corner.sdc
  set copy [open $sdc w]
  puts $copy [join $lines \n]
  close $copy
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(CHECK_SPEF)
} elseif {$view eq "view"} {
  # Wrap one copy of the view in a design of the same ports, as the top instantiates it
  set netlist [open $::env(CHECK_NETLIST)]
  set declarations {}
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
      lappend declarations $direction [string trim $range] $name
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $work/${level}_view_$corner.v
  set output [open $wrapper w]
  puts $output "module ${level}_view ([join [lmap {direction range name} $declarations {set name}] {, }]);"
  foreach {direction range name} $declarations {
    puts $output "  $direction $range $name;"
  }
  puts $output "  $level u_view ([join [lmap {direction range name} $declarations {string cat .$name ($name)}] {, }]);"
  puts $output "endmodule"
  close $output

  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $wrapper
  link_design ${level}_view
  puts "Port timing of $level at $corner from $::env(CHECK_LIBERTY)"

  # Time every port against the clock port, with no budget of its own
  create_clock -name clk_core -period $period [get_ports clk_core]

  # Derate the view's delays with the level's design-wide derates, which the
  # top's constraints repeat. The view's delays are written underated for
  # that, while its setup and hold values carry the level's derates.
  set derates [lsearch -all -inline -regexp [split $sdc_text \n] \
    {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$}]
  if {![llength $derates]} {
    puts "FAIL constraints/$level.func.sdc has no design-wide timing derate to apply to the view"
    exit 1
  }
  foreach derate $derates {
    puts "Applying: [string trim $derate]"
    eval $derate
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
  set_output_delay 0 -clock clk_core [all_outputs]
} else {
  puts "FAIL no view '$view': name layout or view"
  exit 1
}

# Load every output alike in both views, as the constraints do
set_load $load [all_outputs]

# Write one line a figure: the port, the check or delay, the data edge, the
# value in ps and the end that sets it. Setup and hold are taken as a timing
# view takes them, from the port at time zero to the capturing register's
# clock pin, so that neither the budgets nor the launch clock enter.
set table [open $::env(CHECK_TABLE) w]
puts $table "# $level $view $corner, outputs loaded with $load fF"
set figures 0
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_name $port}]] {
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      set worst ""
      set worst_end ""
      foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$path_end is_check]} {
          continue
        }
        set path [$path_end path]
        set data [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set clock [ps [$path_end target_clk_delay]]
        set margin [ps [$path_end margin]]
        set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set worst_end [get_full_name [$path_end pin]]
        }
      }
      if {$worst ne ""} {
        puts $table [format "%s %s %s %.3f %s" $port $check $edge $worst $worst_end]
        incr figures
      }
    }
  }
}

# Write the delay from the clock port's launching edge to each output, late
# for max and early for min. Every rising edge of the three clocks is a
# clk_core edge, so the launching edge is a whole number of its clock's periods.
foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
  foreach delay {max min} {
    foreach edge {rise fall} {
      set path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
      if {![llength $path_end] || [$path_end is_unconstrained]} {
        continue
      }
      with_output_to_variable text {report_checks -${edge}_to [get_ports $port] -path_delay $delay -format json}
      if {![regexp {"source_clock": "([^"]+)"} $text -> launch_clock]
          || ![regexp {"source_clock_path": \[\s*\{[^\}]*"arrival": ([-0-9.e+]+)} $text -> launch_time]} {
        puts "FAIL no launching clock on the path to $port ($delay, $edge)"
        exit 1
      }
      set period [get_property [get_clocks $launch_clock] period]
      set launch_edge [expr {round([ps $launch_time] / $period) * $period}]
      set value [expr {[ps [[$path_end path] arrival]] - $launch_edge}]
      set start [get_full_name [[[$path_end path] start_path] pin]]
      puts $table [format "%s %s %s %.3f %s" $port $delay $edge $value $start]
      incr figures
    }
  }
}
close $table
puts "Wrote $figures figures to $::env(CHECK_TABLE)"
