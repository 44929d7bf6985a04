# Hold at one endpoint of the routed top under two sets of parasitics
#
# A probe, not a check: it reads the routed top with both modes as its ECO
# stage times them, takes the parasitics from the flow's own extraction or,
# where PROBE_SPEF names a file, from that file, and reports the shortest path
# into PROBE_ENDPOINT in each fast-corner scene. It shows whether a gap
# between the flow's hold slack and sign-off's comes from the wires.
source flow/common/setup.tcl
source flow/$level/setup.tcl
set_thread_count 4
read_db $::env(PROBE_DB)
set scene_corners {SS FF}
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/$level.shift.sdc
foreach corner $scene_corners {
  set corner_libraries [lmap library [get_libs asap7sc7p5t_*_${corner}_*] {get_name $library}]
  set block_libraries [lmap lef $block_lefs {expr {"[file rootname [file tail $lef]]_$corner"}}]
  define_scene shift_$corner -mode shift -liberty [concat $corner_libraries $macro_libraries $block_libraries]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set spef [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : ""}]
if {$spef eq ""} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "Probe: parasitics from the flow's extraction"
} else {
  if {![file readable $spef]} {
    puts "FAIL: no file '$spef'"
    exit 1
  }
  read_spef $spef
  puts "Probe: parasitics from $spef"
}
set endpoint [get_pins -quiet $::env(PROBE_ENDPOINT)]
if {[llength $endpoint] != 1} {
  puts "FAIL: endpoint '$::env(PROBE_ENDPOINT)' matches [llength $endpoint] pins"
  exit 1
}
foreach scene {FF shift_FF} {
  puts "Probe: scene $scene"
  report_checks -path_delay min -to $endpoint -scenes $scene -format full -fields {slew cap}
}
