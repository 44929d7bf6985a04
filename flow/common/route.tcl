# Routing stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

# Share the machine with the other levels' runs
set_thread_count 6

read_db $results/4_cts.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route signals on the level's layers, and the clock trunks on the top two
lassign [split $signal_layers -] bottom_layer top_layer
set top_index [string range $top_layer 1 end]
set_routing_layers -signal $signal_layers -clock M[expr {$top_index - 1}]-$top_layer
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $results/reports/5_1_grt_congestion.rpt -verbose

# Repair on the global routes, then route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
set stage_db $results/5_1_grt.odb
source flow/common/report.tcl
report_scenes 5_1_grt
report_clock_trees 5_1_grt
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

# Stop here where setup misses by over 5% of the core clock, which detailed routing would not recover
set worst_setup [worst_slack -max -scene SS]
if {$worst_setup < -35} {
  error "Setup misses by [format %.1f $worst_setup] ps on the global routes: stopping before detailed routing"
}

# Route in detail
detailed_route -output_drc $results/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_placement

# Save before extraction, which drops the router's patches
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage_db $results/5_2_route.odb
source flow/common/report.tcl
report_scenes 5_2_route
report_clock_trees 5_2_route
