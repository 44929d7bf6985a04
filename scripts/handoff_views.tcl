# Hand-off timing view and abstract
source flow/common/setup.tcl
source flow/$level/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)
set output $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $output $work

# Time the routed level at the one corner of this view
read_db $results/6_final.odb
set corner $::env(FLOW_VIEW_CORNER)
set scene_corners [list $corner]
source flow/common/corners.tcl
puts "Hand-off view of $level at $corner from $results/6_final.odb"

# Leave the drivers out of the functional constraints, because the timing
# model would count the driver's delay into every arc that starts at a port
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set views_sdc $work/$level.views_$corner.sdc
set copy [open $views_sdc w]
puts $copy [join $lines \n]
close $copy

# Count the port budgets from the built tree, on the extracted wires
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/6_final.spef

# Write the timing model of this corner, and the abstract once
write_timing_model -scene $corner -library_name ${level}_$corner $output/${level}_$corner.lib
puts "Wrote $output/${level}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
  puts "Wrote $output/$level.lef"
}
