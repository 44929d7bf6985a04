# Netlist of a saved layout
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
puts "Writing the netlist of $::env(NETLIST_DB) to $::env(NETLIST_OUT)"

# Drop the named output ports, whose nets stay as wires
set removed 0
foreach pattern $::env(NETLIST_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "Removed $removed ports matching $::env(NETLIST_REMOVE_PORTS)"

# Leave out the masters with supply pins alone, such as taps and fillers
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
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
  }
}
puts "Left out: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
