# Placement stage
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/2_floorplan.odb
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl

# Buffer every port
buffer_ports

# Place with ideal clocks, weighted by timing
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set stage_db $results/3_place.odb
source flow/common/report.tcl

write_db $results/3_place.odb
write_def $results/3_place.def
