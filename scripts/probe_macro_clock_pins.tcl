# Clock arrival at every macro clock pin, behind its clock gate
#
# A probe, not a check: it lists the early and late arrival at each clock pin
# of each register file and SRAM, in the level's func mode at one corner, with
# the insertion limit of the pin's clock (in a channel, or through the
# hierarchy at the top). Macros are left out of the clock tree check, which
# measures registers; this gives the figures that the gates in front of the
# macro clock pins move. It fails on a pin with no arrival or more than one
# clock, and on a level with no macro clock pin.
source scripts/read_timing.tcl

array set in_channel {clk_core 380 clk_half 450 clk_smp 450}
array set through_hierarchy {clk_core 650 clk_half 765 clk_smp 765}

# The clock's function: a channel copy's own divided clocks count as the divided clocks
proc function_of {clock} {
  regsub {_u_ch[0-9]+$} $clock {} clock
  return $clock
}

set rows {}
set misses_here 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match fake* $master]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {clk rclk wclk}} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
      say "FAIL $name: [llength $clocks] clocks, arrival '$early' to '$late'"
      incr misses_here
      continue
    }
    set function [function_of [get_name [lindex $clocks 0]]]
    set limit [expr {$level eq "pimc_channel" ? $in_channel($function) : $through_hierarchy($function)}]
    set verdict [expr {$late <= $limit ? "within" : "over"}]
    if {$late > $limit} {
      incr misses_here
    }
    lappend rows [list $name $master $function $early $late $limit $verdict]
  }
}
if {![llength $rows]} {
  puts "FAIL $level: no macro clock pin found"
  exit 1
}

say "Clock arrival at macro clock pins, in ps ($level, $mode, $corner)"
say [format "%-62s %-18s %-9s %8s %8s %6s  %s" pin macro clock early late limit verdict]
foreach row [lsort -index 0 $rows] {
  lassign $row name master function early late limit verdict
  say [format "%-62s %-18s %-9s %8.1f %8.1f %6d  %s" $name $master $function $early $late $limit $verdict]
}
set lates [lmap row $rows {lindex $row 4}]
say [format "Pins: %d, latest %.1f ps, earliest late arrival %.1f ps" [llength $rows] \
  [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$lates]]
if {$misses_here} {
  miss ${level}_macro_clock_pins_[string tolower $corner] "$misses_here macro clock pins without one clock or over their limit"
}
finish $reports/macro_clock_pins_[string tolower $corner].txt "Macro clock pins of $level at $corner"
