# Timing scenes

# Read the other corners of every flavour beside the slow one that setup read.
# The fast RVT simple cells stand under two file names, one a link to the
# other, so only the first of each group is read.
foreach corner $scene_corners {
  if {$corner eq "SS"} {
    continue
  }
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
}

# Time each corner as a scene of its own, the macros by their typical view in every one,
# and the hardened blocks by their view of the corner, which lies beside their abstract
set macro_libraries [lmap library [get_libs fake*] {get_name $library}]
foreach corner $scene_corners {
  set corner_libraries [lmap library [get_libs asap7sc7p5t_*_${corner}_*] {get_name $library}]
  set block_libraries {}
  foreach lef $block_lefs {
    set view [file rootname [file tail $lef]]_$corner
    if {[llength [get_libs -quiet $view]] == 0} {
      read_liberty [file rootname $lef]_$corner.lib
    }
    lappend block_libraries $view
  }
  define_scene $corner -liberty [concat $corner_libraries $macro_libraries $block_libraries]
}

# Sum up setup and hold by scene and clock: worst slack, and the total and count of failing ends
proc report_scenes {stage} {
  set lines [list [format "%-6s %-10s %6s %10s %10s %8s" scene clock check wns_ps tns_ps failing]]
  foreach scene $::scene_corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set worst 0.0
        set paths [find_timing_paths -path_group $name -path_delay $delay -scenes $scene]
        if {[llength $paths] > 0} {
          set worst [get_property $paths slack]
        }
        set ends [find_timing_paths -path_group $name -path_delay $delay -scenes $scene \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
        set total 0.0
        foreach end $ends {
          set total [expr {$total + [get_property $end slack]}]
        }
        lappend lines [format "%-6s %-10s %6s %10.1f %10.1f %8d" $scene $name $check $worst $total [llength $ends]]
      }
    }
  }
  set summary [open $::results/reports/${stage}_scenes.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}

# Report the insertion delay and skew of every clock at each scene
proc report_clock_trees {stage} {
  set report [open $::results/reports/${stage}_clocks.txt w]
  foreach scene $::scene_corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts $report [format "%-6s %-10s mean arrival %7.1f ps" $scene $name [mean_clock_arrival $name $scene]]
    }
  }
  close $report
  foreach scene $::scene_corners {
    report_clock_latency -scenes $scene -digits 1 >> $::results/reports/${stage}_clocks.txt
    report_clock_skew -scenes $scene -digits 1 >> $::results/reports/${stage}_clocks.txt
  }
}
