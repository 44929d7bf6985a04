# Scan flop swap

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]

# Find the shift enable, which every scan flop's SE follows until stitching
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops first, since the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}

# Swap each flop for its twin under the same name. SI takes the D net, so the
# flop loads the same value whatever SE does until the chains are stitched.
set swapped 0
set excluded {}
foreach inst $flops {
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend excluded $name
    continue
  }
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Report the swap
set report [open $results/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "excluded [llength $excluded]"
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report
puts "Scan swap: $swapped flops swapped, [llength $excluded] kept out of the chains"
