# Floorplan stage
source flow/common/setup.tcl

source flow/$level/setup.tcl

# Read the technology, the three cell flavours, the macros and the hardened blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

read_verilog $results/1_synth.v
link_design $level
read_sdc constraints/$level.flow.sdc
source $platform/setRC.tcl

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers
source flow/common/scan.tcl

# Save the floorplan
report_design_area > $results/reports/floorplan_area.txt
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
