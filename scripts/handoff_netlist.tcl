# Hand-off netlists and parasitics
source flow/common/setup.tcl
source flow/$level/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)
set output $::env(HANDOFF_OUT)
file mkdir $output

read_db $results/6_final.odb
set block [ord::get_db_block]
puts "Hand-off netlists and parasitics of $level from $results/6_final.odb"

# Write the netlist with every instance, fill and taps included
write_verilog $output/${level}_physical.v
puts "Wrote $output/${level}_physical.v with [llength [$block getInsts]] instances"

# Name the masters that have supply pins only, such as taps and fillers
set physical {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    incr physical_count
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
    incr physical_count
  }
}
puts "Physical-only masters: [join [lsort $physical] {, }] ($physical_count instances)"

# Write the netlist without them
write_verilog -remove_cells $physical $output/$level.v
puts "Wrote $output/$level.v"

# Extract with the kit's rules. The kit has one rules file, which serves every corner.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $output/$level.spef
puts "Wrote $output/$level.spef from [file tail $rules]"
