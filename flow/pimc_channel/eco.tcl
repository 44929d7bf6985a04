# pimc_channel timing ECO on the routed database
source flow/common/setup.tcl
source flow/$level/setup.tcl

# Share the machine with the other levels' runs
set_thread_count 6

read_db $results/5_2_route.odb
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# Release the locked tap cells too after legalizing, which the channel's
# routed layout was built with
set eco_release_locked 1
source flow/common/eco.tcl
