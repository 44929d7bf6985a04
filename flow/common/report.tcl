# Timing and area reports
set stage [file rootname [file tail $stage_db]]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 > $results/reports/${stage}_hold.txt
report_design_area > $results/reports/${stage}_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_electrical.txt

# Sum up worst and total negative slack by clock
set lines [list [format "%-12s %6s %10s %10s %10s %10s" clock check wns_ps tns_ps failing paths]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend lines [format "%-12s %6s %10.1f %10.1f %10d %10d" $name $check $worst $total $failing [llength $ends]]
  }
}
set summary [open $results/reports/${stage}_slack.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
