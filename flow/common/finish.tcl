# Finishing stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

# Share the machine with the other levels' runs
set_thread_count 6

read_db $results/5_3_eco.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fill the rows of each threshold flavour. Fillers alone, since decap cells
# placed under routed wires can break spacing.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Check the wiring against the rules
drt::check_drc -output_file $results/reports/6_final_drc.rpt

# Save before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Extract, and report timing on the extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set stage_db $results/6_final.odb
source flow/common/report.tcl
report_scenes 6_final
report_clock_trees 6_final
report_cell_usage > $results/reports/6_final_cells.txt
