# Floorplan and scan check
set level $::env(FLOW_LEVEL)
read_db $::env(CHECK_DB)
puts "Checking $::env(CHECK_DB) against the $level floorplan and scan targets"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Name the die edge that a port's pin touches
proc pin_edge {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box yMax] == [$::die yMax]} {
    return north
  } elseif {[$box yMin] == [$::die yMin]} {
    return south
  } elseif {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  }
  return inside
}

# Follow a pin's net back through buffers, delay cells and inverter pairs to the port that drives it
proc driving_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && $inversions % 2 == 0} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# Sort the instances into standard cells and blocks
set cells {}
set blocks {}
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend blocks $inst
    set block_area [expr {$block_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $block_area) / $core_area}]

# Check the outline and the utilization
if {$level eq "pimc_channel"} {
  set aspect [expr {$die_height / $die_width}]
  check outline [expr {abs($aspect - 1.4) <= 0.03}] [format "%.3f x %.3f um, height %.3f times the width, target 1.4" $die_width $die_height $aspect]
  check utilization [expr {$utilization >= 0.60 && $utilization <= 0.70}] [format "%.1f%% of the core, sized for 62%% and at most 70%% after repair" [expr {100 * $utilization}]]
} else {
  set aspect [expr {$die_width / $die_height}]
  check outline [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "%.3f x %.3f um, width %.2f times the height, target about 2" $die_width $die_height $aspect]
  check utilization [expr {$utilization <= 0.70}] [format "%.1f%% of the core, channels and SRAMs counted, at most 70%%" [expr {100 * $utilization}]]
}

# Check each block's orientation, pins facing west, and that it is fixed
foreach inst $blocks {
  set name [$inst getName]
  check "orientation $name" [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getOrient], [$inst getPlacementStatus]"
}

# Check the keep-outs: no standard cell within the halo of a block
set halo [expr {round(1.0 * $dbu)}]
foreach inst $blocks {
  set box [$inst getBBox]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check "keep-out [$inst getName]" [expr {$intruders == 0}] "$intruders cells within 1 um"
}

# Check where the blocks stand
if {$level eq "pimc_channel"} {
  set column_x [lsort -unique [lmap inst $blocks {[$inst getBBox] xMax}]]
  check "macro column" [expr {[llength $blocks] == 3 && $column_x eq [list [$core xMax]]}] \
    "[llength $blocks] macros, east edges at [lmap x $column_x {microns $x}] um, core edge at [microns [$core xMax]] um"
  set middle [expr {([tcl::mathfunc::min {*}[lmap inst $blocks {[$inst getBBox] yMin}]] + [tcl::mathfunc::max {*}[lmap inst $blocks {[$inst getBBox] yMax}]]) / 2}]
  set offset [microns [expr {$middle - ([$core yMin] + [$core yMax]) / 2}]]
  check "macro height" [expr {abs($offset) <= 2.0}] [format "column middle %.2f um from the core's" $offset]
} else {
  set channels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $blocks {expr {[[$inst getMaster] getName] eq "pimc_channel" ? $inst : [continue]}}]]
  set srams [lmap inst $blocks {expr {[[$inst getMaster] getName] ne "pimc_channel" ? $inst : [continue]}}]
  check "channel count" [expr {[llength $channels] == 4 && [llength $srams] == 8}] "[llength $channels] channels, [llength $srams] SRAMs"
  set rows [lsort -unique [lmap inst $channels {[$inst getBBox] yMin}]]
  set strip [microns [expr {[lindex $rows 0] - [$die yMin]}]]
  check "channel row" [expr {[llength $rows] == 1 && $strip >= 9.5 && $strip <= 12.0}] [format "%d row, south strip %.2f um" [llength $rows] $strip]
  set gaps {}
  foreach west [lrange $channels 0 end-1] east [lrange $channels 1 end] {
    lappend gaps [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  check "plain channels" [expr {[tcl::mathfunc::min {*}$gaps] >= 9.5 && [tcl::mathfunc::max {*}$gaps] <= 12.0}] "gaps $gaps um, west to east"
  set north_gaps [lmap inst $srams {microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]}]
  set west_end [microns [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]]
  check "SRAM row" [expr {[tcl::mathfunc::min {*}$north_gaps] >= 0 && [tcl::mathfunc::max {*}$north_gaps] < 0.05 && $west_end >= $die_width / 2}] \
    [format "at most %.3f um below the core's north edge, west end at %.1f um" [tcl::mathfunc::max {*}$north_gaps] $west_end]
}

# Check the pin sides
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $port]
  if {$level eq "pimc_channel"} {
    set expected [expr {[string match rx_* $name] && ![string match rx_tap_* $name] ? "south" : "north"}]
  } elseif {[string match tx_in_* $name]} {
    set expected west
  } elseif {[string match rx_* $name]} {
    set expected south
    regexp {\[(\d+)\]} $name -> bit
    set index [expr {[string match *tdata* $name] ? $bit / 32 : $bit}]
    set box [[lindex [$port getBPins] 0] getBBox]
    set channel [lindex $channels $index]
    if {[$box xMin] < [[$channel getBBox] xMin] || [$box xMax] > [[$channel getBBox] xMax]} {
      set edge "south, outside [$channel getName]"
    }
  } else {
    set expected north
  }
  if {$edge ne $expected} {
    lappend misplaced "$name ($edge)"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
check "clock pin" [expr {[pin_edge [$block findBTerm clk_core]] eq "north" && abs($clock_offset) <= 1.0}] \
  [format "clk_core %.2f um from the middle of the north edge" $clock_offset]

# Check the routing layers and the supply pins
set top_layer [expr {$level eq "pimc_channel" ? 5 : 7}]
set routing_top [$block getMaxRoutingLayer]
check "routing layers" [expr {$routing_top > 0 && $routing_top <= $top_layer}] "signals up to routing level $routing_top, at most M$top_layer"
set high_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_pins "[$port getName] on $layer"
      }
      if {[$port getSigType] in {POWER GROUND}} {
        dict incr supply_layers $layer
      }
    }
  }
}
check "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M$top_layer"
set supply_layer [expr {$level eq "pimc_channel" ? "M5" : "M9"}]
check "supply pins" [expr {[dict keys $supply_layers] eq [list $supply_layer]}] "on [dict keys $supply_layers], target $supply_layer"

# Check the scan swap: plain flops only in the clock generator, whose
# phase counter, div_sync and reset synchronizers stay out of the chains
set plain {}
set scan_flops 0
set loose {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master]} {
    if {![string match u_clock_gen.* [$cell getName]]} {
      lappend plain [$cell getName]
    }
  } elseif {[regexp {^SDF[HL]} $master]} {
    incr scan_flops
    if {[driving_port [$cell findITerm SE]] ne "scan_en" || [[$cell findITerm SI] getNet] eq "NULL"} {
      lappend loose [$cell getName]
    }
  }
}
check "scan swap" [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain flops in the chains' reach [lrange $plain 0 4]"
check "scan enable" [expr {[llength $loose] == 0}] "[llength $loose] scan flops without SE on scan_en or without SI [lrange $loose 0 4]"

# Check the threshold mix
set flavours {}
foreach cell $cells {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$cell getMaster] getName] -> flavour
  dict incr flavours $flavour
}
set slvt_share [expr {[dict exists $flavours SL] ? double([dict get $flavours SL]) / [llength $cells] : 0.0}]
check "threshold mix" [expr {$slvt_share <= 0.28}] [format "SLVT %.1f%% of %d cells, at most 28%%" [expr {100 * $slvt_share}] [llength $cells]]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
