# Flow check of a placed or routed level
source flow/common/setup.tcl
source flow/$level/setup.tcl

set database $::env(CHECK_DB)
set sdc constraints/$level.flow.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set prefix [string map {pimc_ {}} $level]
puts "Checking $database of $level with $sdc"

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Show at most a few items of a long list
proc some {items} {
  set shown [lrange $items 0 9]
  if {[llength $items] > 10} {
    lappend shown "and [expr {[llength $items] - 10}] more"
  }
  return [join $shown {, }]
}

read_db $database
set block [ord::get_db_block]

# A routed level is timed at both corners with its built clock tree
if {$routed} {
  set scene_corners {SS FF}
  source flow/common/corners.tcl
  set ::clock_tree_built 1

  # Build the timing graph first, so that the libraries' own warnings on the
  # corner scenes come before the constraints are read and counted
  tee -quiet -variable library_messages {report_checks -unconstrained -group_path_count 1}
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $library_messages] {
    puts "  note: $line"
  }
}

# Read the constraints, counting every message they raise
set sdc_messages ""
set read_failed [catch {tee -variable sdc_messages [list read_sdc $sdc]} read_error]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]

# The timer warns that a block's timing model cannot tell that pins on one net
# switch together, where an exception names them all: the broadcast reaches
# several of the channels' basis pins on shared nets. Sign-off reads the layout
# flat, without the model, so the warning is noted and not counted.
set model_notes [lsearch -all -inline -regexp $sdc_warnings {^\[WARNING STA-3792\] .* u_ch[0-3]/basis_}]
set sdc_warnings [lsearch -all -inline -not -regexp $sdc_warnings {^\[WARNING STA-3792\] .* u_ch[0-3]/basis_}]
foreach line $model_notes {
  puts "  note: $line"
}
if {$read_failed} {
  lappend sdc_warnings $read_error
}
check constraints [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] warnings or errors while reading [file tail $sdc]"
foreach line $sdc_warnings {
  puts "  $line"
}

# A placed database has no clock tree yet: time it with the level's planned
# clock insertion, as the placement stage did, where the level has one
if {!$routed && [llength [info procs place_clock_latency]]} {
  place_clock_latency
}

source $platform/setRC.tcl
if {!$routed} {
  estimate_parasitics -placement
}

# Find unconstrained endpoints. A forwarded clock's output port carries a
# clock and no data, so it is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set forwarded {}
foreach line [split $setup_messages \n] {
  if {![regexp {^\s+(\S.*)$} $line -> endpoint]} {
    continue
  }
  if {$endpoint in $clock_ports} {
    lappend forwarded $endpoint
  } else {
    lappend unconstrained $endpoint
  }
}
if {[string trim $setup_messages] ne "" && [llength $unconstrained] + [llength $forwarded] == 0} {
  lappend unconstrained "unread report: [string trim $setup_messages]"
}
check endpoints [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained] > 0} {
  puts "  [some $unconstrained]"
}
if {[llength $forwarded] > 0} {
  puts "  note: forwarded clock outputs, not data endpoints: [join $forwarded {, }]"
}

# Check the placement's legality
set legal [expr {![catch {check_placement -verbose} placement_error]}]
check placement $legal [expr {$legal ? "legal" : $placement_error}]

# Check that every macro is placed inside the core, and that no two overlap
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set unplaced {}
set loose {}
set outside {}
foreach inst $macros {
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED SUGGESTED}} {
    lappend unplaced [$inst getName]
  } elseif {$status ni {FIRM LOCKED COVER}} {
    lappend loose "[$inst getName] $status"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  foreach second [lrange $macros $i+1 end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
check "macros placed" [expr {[llength $unplaced] == 0}] "[llength $macros] macros, [llength $unplaced] not placed"
if {[llength $unplaced] > 0} {
  puts "  [some $unplaced]"
}
if {[llength $loose] > 0} {
  puts "  note: placed but not fixed, so a later step may move them: [some $loose]"
}
check "macros in core" [expr {[llength $outside] == 0}] "[llength $outside] reach beyond the core"
if {[llength $outside] > 0} {
  puts "  [some $outside]"
}
check "macro overlaps" [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs"
if {[llength $overlaps] > 0} {
  puts "  [some $overlaps]"
}

# Check that each supply pin of every instance sits on a supply net of its kind
set supply_pins 0
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] open"
    } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
check supplies [expr {$supply_pins > 0 && [llength $open_supplies] == 0}] \
  "$supply_pins supply pins, [llength $open_supplies] not on a supply net of their kind"
if {[llength $open_supplies] > 0} {
  puts "  [some $open_supplies]"
}

# Read the open items: a key, then its figure and cause
set pending {}
if {[file exists $pending_file]} {
  set source [open $pending_file]
  foreach line [split [read $source] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set pending [lindex $line 0] [lrange $line 1 end]
  }
  close $source
}

# Check the routing: every signal net with two or more pins has wire, the
# wiring has no opens, and the router's rules hold
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  check "routed nets" [expr {[llength $unrouted] == 0}] "[llength $unrouted] signal nets without wire"
  if {[llength $unrouted] > 0} {
    puts "  [some $unrouted]"
  }
  set wiring_faults [check_wiring]
  check wiring [expr {$wiring_faults == 0}] "$wiring_faults opens, dead ends, rings or joints"
  file mkdir $results/reports
  tee -quiet -variable drc_messages [list drt::check_drc -output_file $results/reports/check_flow_drc.rpt]
  if {[regexp {check_drc: ([0-9]+) violation} $drc_messages -> violations]} {
    check "router rules" [expr {$violations == 0}] "$violations violations, listed in $results/reports/check_flow_drc.rpt"
  } else {
    check "router rules" 0 "unread report: [string trim $drc_messages]"
  }

  # Time the routed level on the flow's extracted wires, setup and hold at each corner
  # by capturing clock, each against the open items
  set_propagated_clock [all_clocks]
  set spef $results/6_final.spef
  if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
  }
  set spef_read [expr {[file exists $spef] && ![catch {read_spef $spef} spef_error]}]
  check parasitics $spef_read [expr {$spef_read ? "read [file tail $spef]" : "no extracted wires in $spef"}]
  if {$spef_read} {
    set listed_keys [lsearch -all -inline -glob [dict keys $pending] ${prefix}_route_*]
    set judged {}
    foreach scene $scene_corners {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {check delay} {setup max hold min} {
          set paths [find_timing_paths -path_group $name -path_delay $delay -scenes $scene]
          if {[llength $paths] == 0} {
            continue
          }
          set slack [get_property [lindex $paths 0] slack]
          set key ${prefix}_route_${check}_${scene}_$name
          lappend judged $key
          set figure [format %.1f $slack]
          if {$slack >= 0} {
            if {$key in $listed_keys} {
              check "$check $scene $name" 0 "worst slack $figure ps meets, so remove $key from $pending_file"
            } else {
              check "$check $scene $name" 1 "worst slack $figure ps"
            }
          } elseif {$key in $listed_keys} {
            set listed [lindex [dict get $pending $key] 0]
            if {[string is double -strict $listed] && $slack < $listed - 0.5} {
              check "$check $scene $name" 0 "worst slack $figure ps, worse than the $listed ps that $pending_file lists under $key"
            } else {
              puts "OPEN $check $scene $name: worst slack $figure ps, listed as $key [dict get $pending $key]"
            }
          } else {
            check "$check $scene $name" 0 "worst slack $figure ps, and $pending_file has no $key"
          }
        }
      }
    }
    check "timed paths" [expr {[llength $judged] > 0}] "[llength $judged] scene, clock and check groups timed"
    foreach key $listed_keys {
      if {$key ni $judged} {
        check "open item $key" 0 "$pending_file lists $key, but no timed path matches it"
      }
    }
  }
} else {
  # Find the worst setup slack by capturing clock, over every path group, recovery and gating checks included
  set worst {}
  set group_worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  foreach path [concat $group_worst $failing] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }

  # Check each clock's worst slack against the open items
  set listed_keys [lsearch -all -inline -glob [dict keys $pending] ${prefix}_place_wns_*]
  dict for {name slack} $worst {
    set key ${prefix}_place_wns_$name
    set figure [format %.1f $slack]
    if {$slack >= 0} {
      if {$key in $listed_keys} {
        check "setup $name" 0 "worst slack $figure ps meets, so remove $key from $pending_file"
      } else {
        check "setup $name" 1 "worst slack $figure ps"
      }
    } elseif {$key in $listed_keys} {
      set listed [lindex [dict get $pending $key] 0]
      if {[string is double -strict $listed] && $slack < $listed - 0.5} {
        check "setup $name" 0 "worst slack $figure ps, worse than the $listed ps that $pending_file lists under $key"
      } else {
        puts "OPEN setup $name: worst slack $figure ps, listed as $key [dict get $pending $key]"
      }
    } else {
      check "setup $name" 0 "worst slack $figure ps, and $pending_file has no $key"
    }
  }
  foreach key $listed_keys {
    set name [string range $key [string length ${prefix}_place_wns_] end]
    if {![dict exists $worst $name]} {
      check "setup $name" 0 "$pending_file lists $key, but no timed path ends on $name"
    }
  }
  puts "note: this placed database has no wires, so unrouted nets and router DRC are judged on a routed level's last database"
}

puts "Flow check of $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
