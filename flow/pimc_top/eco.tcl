# pimc_top timing ECO on the routed database
source flow/common/setup.tcl
source flow/$level/setup.tcl

read_db $results/5_2_route.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# Time the shift mode beside the flow's, so that hold repair pads the shift
# budgets of the ports into the clk_half and clk_smp registers. The flow's
# constraints cannot time these, because scan_clk stops at the clock gates,
# where the divided clocks are defined.
read_sdc -mode shift constraints/$level.shift.sdc
foreach corner $scene_corners {
  set corner_libraries [lmap library [get_libs asap7sc7p5t_*_${corner}_*] {get_name $library}]
  set block_libraries [lmap lef $block_lefs {expr {"[file rootname [file tail $lef]]_$corner"}}]
  define_scene shift_$corner -mode shift -liberty [concat $corner_libraries $macro_libraries $block_libraries]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Take back hold pads on paths under 5 ps of setup at SS where hold keeps 10 ps
set eco_trim_hold {SS 5 10}

# Keep the top's own SLVT share under the specification's 28%: swap cells with
# over 60 ps of setup slack to LVT, 150 at a time, down to 27%
set eco_slvt_limit {27.0 60 150}
source flow/common/eco.tcl
report_clock_trees 5_3_eco
