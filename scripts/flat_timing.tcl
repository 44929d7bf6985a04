# Flat timing across the hierarchy
source scripts/read_timing.tcl
if {$level ne "pimc_top"} {
  puts "FAIL flat timing needs the top, not $level"
  exit 1
}
set started [clock seconds]
set tag ${mode}_[string tolower $corner]
set paths_report $reports/flat_paths_$tag.txt
file delete $paths_report

# Sum up the failing ends of a path group or of paths through some pins
proc failing_ends {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  list [llength $ends] $total
}

# Report setup and hold of every path group: worst slack, total and count of failing ends
say "Slack by capture clock, in ps ($mode, $corner)"
say [format "%-16s %-6s %10s %11s %8s" group check wns tns failing]
set groups [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous]
foreach group $groups {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_group $group -path_delay $delay]
    if {![llength $worst]} {
      continue
    }
    set slack [get_property $worst slack]
    lassign [failing_ends $delay -path_group $group] count total
    say [format "%-16s %-6s %10.1f %11.1f %8d" $group $check $slack $total $count]
    if {$slack < 0} {
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      miss flat_${check}_${group}_$tag [format "%.1f ps, %d ends, TNS %.1f ps, %s -> %s" $slack $count $total $start $end]
    }
  }
}
say "Path groups timed in [expr {[clock seconds] - $started}] s"

# Report the worst paths through each channel interface, at every copy's pins
set interfaces {
  basis_broadcast    {basis_*}
  rx_in              {rx_in_tdata* rx_in_tvalid rx_in_tready}
  rx_out             {rx_out_*}
  coefficient_load   {coef_*}
  configuration      {cfg_*}
  read_back          {acc_rd_*}
  tap_and_status     {rx_tap_* status*}
  reset_and_phase    {rst_core_n div_sync}
  scan               {scan_in* scan_out*}
}
say ""
say "Worst paths across the channel boundary, in ps ($mode, $corner)"
say [format "%-18s %-6s %10s %8s  %s" interface check slack failing "worst path"]
foreach {interface patterns} $interfaces {
  set pins [get_pins [concat {*}[lmap channel $channels {lmap pattern $patterns {string cat $channel/$pattern}}]]]
  foreach {check delay} {setup max hold min} {
    # Skip functional setup on the scan pins: scan_en and scan_mode are 0
    # there, and the constraints cut setup from scan_in on purpose.
    if {$mode eq "func" && $interface eq "scan" && $check eq "setup"} {
      say [format "%-18s %-6s %10s" $interface $check "not timed in functional mode"]
      continue
    }
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      say [format "%-18s %-6s %10s" $interface $check "no path"]
      miss flat_${check}_${interface}_$tag "no timed path through [llength $pins] channel pins"
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends] 0]
    set slack [get_property $worst slack]
    lassign [failing_ends $delay -through $pins] count total
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    say [format "%-18s %-6s %10.1f %8d  %s -> %s" $interface $check $slack $count $start $end]
    if {$slack < 0} {
      miss flat_${check}_${interface}_$tag [format "%.1f ps, %d ends, TNS %.1f ps, %s -> %s" $slack $count $total $start $end]
    }
    with_output_to_variable text [list report_checks -through $pins -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1]
    set output [open $paths_report a]
    puts $output "==== $interface $check\n$text"
    close $output
  }
}
say "Paths through the channel interfaces: $paths_report"

# Write the report, list the misses and fail on any
finish $reports/flat_timing_$tag.txt "Flat timing in $mode mode at $corner"
