# Timing session of one level, mode and corner
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
puts "Timing $level in $mode mode at $corner"

# Print a line and keep it for the report
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

# Record a figure that misses its limit under its key for the pending list
set misses {}
proc miss {key text} {
  lappend ::misses "$key $text"
}

# Write the report with the misses, and end the session, failing on a miss
proc finish {report title} {
  set output [open $report w]
  puts $output [join $::lines \n]
  foreach line $::misses {
    puts $output "MISS $line"
  }
  close $output
  puts ""
  foreach line $::misses {
    puts "MISS $line"
  }
  puts "Report: $report"
  puts "$title: [expr {[llength $::misses] ? "FAIL, [llength $::misses] misses" : "PASS"}]"
  exit [expr {[llength $::misses] ? 1 : 0}]
}

# Stop on an input that is missing, and name the data of the others with their time
proc require {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL $what: no file '$path'"
    exit 1
  }
  if {![string match */lib/NLDM/* $path]} {
    say "Input $what: $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
  }
  return $path
}

# Apply the timer's own settings
set timer_settings [expr {[info exists ::env(CHECK_TIMER_SETTINGS)] ? $::env(CHECK_TIMER_SETTINGS) : ""}]
source [require $timer_settings "timer settings"]

# Read the corner's cells, one file of each group, since the fast RVT simple
# cells stand under two names, and the macros' typical views
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $libraries/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
    read_liberty [require [lindex $files 0] "$group $flavour cells at $corner"]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty [require $libraries/$macro.lib "$macro view"]
}

# Link the channel alone, or the top with every channel copy
set channel_netlist [require $::env(CHECK_CHANNEL_NETLIST) "channel netlist"]
set channel_spef [require $::env(CHECK_CHANNEL_SPEF) "channel parasitics"]
read_verilog $channel_netlist
if {$level eq "pimc_channel"} {
  link_design pimc_channel
  set channels {}
  read_spef $channel_spef
} else {
  read_verilog [require $::env(CHECK_TOP_NETLIST) "top netlist"]
  link_design pimc_top
  set channels [lsort [lmap cell [get_cells u_ch*] {
    expr {[get_property $cell ref_name] eq "pimc_channel" ? [get_name $cell] : [continue]}
  }]]
  if {[llength $channels] == 0} {
    puts "FAIL $level: no channel copy linked"
    exit 1
  }
  foreach channel $channels {
    read_spef -path $channel $channel_spef
  }
  puts "Channel copies: $channels, each with [file tail $channel_spef]"

  # The top's wires count only where the top has been extracted
  if {$::env(CHECK_TOP_SPEF) ne ""} {
    read_spef [require $::env(CHECK_TOP_SPEF) "top parasitics"]
  } else {
    puts "Note: the top's own wires carry no parasitics, so its figures are estimates"
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
set sdc constraints/$level.$mode.sdc
if {$level eq "pimc_top" && $mode eq "func"} {
  # Cut the top's constraints at its channel section. Its multicycle paths
  # stand for gate enables that the channel's timing view hides, and the flat
  # design times those transfers on the channels' own divided clocks instead.
  set source [open [require $sdc "top constraints"]]
  set sdc_lines [split [read $source] \n]
  close $source
  set cut [lsearch -exact $sdc_lines "# Channel partitions"]
  if {$cut < 0} {
    puts "FAIL $sdc: no '# Channel partitions' section to leave out"
    exit 1
  }
  set sdc $reports/pimc_top.flat.sdc
  set copy [open $sdc w]
  puts $copy [join [lrange $sdc_lines 0 $cut-1] \n]
  close $copy
  puts "Left out lines [expr {$cut + 1}] to [llength $sdc_lines] of constraints/pimc_top.func.sdc"
}
read_sdc [require $sdc "$mode constraints"]

# Give each channel copy its own divided clocks on its gates, as in the channel's constraints
if {$mode eq "func"} {
  foreach channel $channels {
    create_generated_clock -name clk_half_$channel -source [get_ports clk_core] -master_clock clk_core \
      -edges {1 2 5} [get_pins $channel/u_clock_gen.u_half_gate.u_icg/GCLK]
    create_generated_clock -name clk_smp_$channel -source [get_ports clk_core] -master_clock clk_core \
      -edges {1 2 9} [get_pins $channel/u_clock_gen.u_smp_gate.u_icg/GCLK]
    set_clock_uncertainty -setup 43 [get_clocks clk_half_$channel]
    set_clock_uncertainty -setup 85 [get_clocks clk_smp_$channel]
    set_clock_uncertainty -hold 8 [get_clocks [list clk_half_$channel clk_smp_$channel]]
  }

  # The broadcast holds for a whole clk_smp cycle and is captured on the channel's
  # clk_core edge two core cycles after its launch, where the phase counter steps from 1 to 2.
  if {[llength $channels]} {
    set basis_pins [get_pins [lmap channel $channels {string cat $channel/basis_*}]]
    set_multicycle_path 2 -setup -end -from [get_clocks clk_smp] -through $basis_pins -to [get_clocks clk_core]
    set_multicycle_path 1 -hold -end -from [get_clocks clk_smp] -through $basis_pins -to [get_clocks clk_core]
  }
}
set_propagated_clock [all_clocks]
puts "Clocks: [lmap clock [all_clocks] {get_name $clock}]"

# Check that every net with a load carries its parasitics: all of them once
# the top's own are read, else those inside the channels
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [regexp {^\s+(\S+)} $line -> driver]} {
    if {$level eq "pimc_top" && $::env(CHECK_TOP_SPEF) eq "" && ![string match u_ch*/* $driver]} {
      continue
    }
    if {[catch {get_pins $driver} object] || $object eq ""} {
      set object [get_ports $driver]
    }
    # Skip an output left open: it has no net and no load
    set net [get_nets -of_objects $object]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
      lappend unannotated $driver
    }
  }
}
say "Drivers without parasitics where they are due: [llength $unannotated]"
if {[llength $unannotated]} {
  miss ${level}_parasitics_${mode}_[string tolower $corner] \
    "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

# Name a clock by its function, so that a channel copy's clk_half is clk_half
proc clock_function {name} {
  regsub {_u_ch[0-9]+$} $name {} name
  return $name
}
