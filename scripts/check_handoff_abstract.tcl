# Hand-off abstract and timing views in a fresh session
set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Read the kit's layers and the level's abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL $level.lef holds no macro $level"
  exit 1
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
puts [format "LEF %s: %.3f x %.3f um, %d signal pins, supply pins %s" $level \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins] [lsort $supply_pins]]
if {![llength $lef_pins]} {
  fail "$level.lef has no signal pins"
}

# Read the corner's model and count its pins and arcs by kind
set corner $::env(CHECK_CORNER)
set library ${level}_$corner
read_liberty $folder/$library.lib
set cell [get_lib_cells -quiet $library/$level]
if {$cell eq ""} {
  puts "FAIL $library.lib holds no cell $level"
  exit 1
}
set lib_pins [lsort [lmap pin [get_lib_pins -quiet $library/$level/*] {
  expr {[$pin is_bus] || [$pin is_bundle] ? [continue] : [get_name $pin]}
}]]
set arc_sets 0
set arcs 0
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  incr arc_sets
  incr arcs [llength [$arc_set timing_arcs]]
  dict incr roles [$arc_set role]
}
set kinds [join [lmap {role count} $roles {string cat "$role $count"}] {, }]
puts "Liberty $library: [llength $lib_pins] pins, $arc_sets arc sets, $arcs arcs ($kinds)"
if {$arc_sets == 0} {
  fail "$library.lib has no timing arcs"
}

# Compare the pin names with the abstract's
set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
if {[llength $missing]} {
  fail "$library.lib lacks [llength $missing] pins of the abstract, first [lindex $missing 0]"
}
if {[llength $extra]} {
  fail "$library.lib has [llength $extra] pins that the abstract lacks, first [lindex $extra 0]"
}

puts "Hand-off views of $level at $corner: [expr {$failures ? "FAIL, $failures failures" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
