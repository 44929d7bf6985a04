# Scan shift simulation

# Arguments: level, work folder, then NAME=VALUE settings
lassign $argv level work
set settings [dict create netlists {} models {} chain_reports {} libraries {}]
foreach setting [lrange $argv 2 end] {
  regexp {^([a-z_]+)=(.*)$} $setting -> key value
  if {![dict exists $settings $key]} {
    error "Scan shift simulation: unknown setting $key"
  }
  dict set settings $key $value
}
set simulator $env(SCAN_SIM_RUN)
file mkdir $work
puts "Scan shift simulation of $level in $work"

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Take the expected chain lengths from the stitch reports, in scan port order
set expected {}
foreach report [dict get $settings chain_reports] {
  foreach line [split [read_file $report] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
      lappend expected $length
    }
  }
}
set chains [llength $expected]
if {$chains == 0} {
  error "Scan shift simulation: no chains in [dict get $settings chain_reports]"
}
set longest [tcl::mathfunc::max {*}$expected]
puts "Expecting $chains chains of [tcl::mathfunc::min {*}$expected] to $longest flops"

# Read the netlists once: the ports of the level's module, and the masters that need a model
set ports {}
set defined [dict create]
set used [dict create]
foreach netlist [dict get $settings netlists] {
  set channel [open $netlist]
  set in_header 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+([A-Za-z0-9_]+)} $line -> name]} {
      dict set defined $name 1
      set in_header [expr {$name eq $level}]
    } elseif {$in_header && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $name $direction [string trim $range]]
    } elseif {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s+\((.*)$} $line -> master instance pins]} {
      set in_header 0
      if {$master ni {assign wire input output} && ![dict exists $used $master]} {
        dict set used $master [list $instance [expr {[string trim $pins] eq ");"}]]
      }
    }
  }
  close $channel
}
if {![llength $ports]} {
  error "Scan shift simulation: no ports of $level in [dict get $settings netlists]"
}

# Write models of the standard cells from their Liberty, once for all runs
set cells $work/cells.v
if {![file exists $cells]} {
  puts "Writing cell models from [llength [dict get $settings libraries]] Liberty files"
  set script {}
  foreach library [dict get $settings libraries] {
    set plain $work/[file rootname [file tail $library]]
    if {[file extension $library] eq ".gz"} {
      exec gzip -dc $library > $plain
    } else {
      file copy -force $library $plain
    }
    append script "read_liberty -ignore_miss_func $plain; "
  }
  append script "write_verilog -noattr $cells.part"
  exec yosys -q -p $script
  file rename -force $cells.part $cells
}

# Model every other master: the clock gate by hand, cells without signal pins as empty modules
set known $defined
foreach source [concat [list $cells] [dict get $settings models]] {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read_file $source]] {
    dict set known $name 1
  }
}
set extra {}
dict for {master use} $used {
  if {[dict exists $known $master]} {
    continue
  }
  lassign $use instance without_pins
  if {[string match ICG* $master]} {
    append extra [string map [list MASTER $master] {
module MASTER (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
}]
  } elseif {$without_pins} {
    append extra "\nmodule $master ();\nendmodule\n"
  } else {
    error "Scan shift simulation: no model of $master, which $instance uses"
  }
}
write_file $work/extra_cells.v $extra

# Write the testbench: shift a random pattern in, and check that each chain
# gives it back after as many cycles as it has flops, inverted once per flop
set cycles [expr {2 * $longest + 16}]
set connections {}
foreach port $ports {
  lassign $port name direction range
  switch -glob -- $name {
    scan_in { lappend connections ".scan_in(scan_in)" }
    scan_out { lappend connections ".scan_out(scan_out)" }
    scan_mode - scan_en { lappend connections ".${name}(1'b1)" }
    scan_clk { lappend connections ".scan_clk(clock)" }
    clk_core {
      if {[lsearch -index 0 $ports scan_clk] >= 0} {
        lappend connections ".clk_core(1'b0)"
      } else {
        lappend connections ".clk_core(clock)"
      }
    }
    default {
      if {$direction eq "input"} {
        lappend connections ".${name}('0)"
      } else {
        lappend connections ".${name}()"
      }
    }
  }
}
write_file $work/scan_shift_tb.sv [string map [list CHAINS $chains CYCLES $cycles \
    EXPECTED [join $expected ", "] LEVEL $level CONNECTIONS [join $connections ",\n    "]] {module scan_shift_tb;
  localparam int Chains = CHAINS;
  localparam int Cycles = CYCLES;
  localparam int Expected [Chains] = '{EXPECTED};

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] pattern [Cycles];
  logic [Chains-1:0] observed [Cycles];

  LEVEL dut (
    CONNECTIONS
  );

  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;

    // Shift the pattern in on each rising edge, and sample the outputs before the next
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[cycle][chain] = $urandom_range(1);
      end
    end
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      observed[cycle] = scan_out;
      if (cycle % 500 == 0) begin
        $display("shifted %0d of %0d cycles", cycle, Cycles);
      end
    end

    // Measure each chain by the first known output, and compare every bit after it
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      int errors;
      logic inverted;
      length = 0;
      for (int cycle = 0; cycle < Cycles && length == 0; cycle++) begin
        if (!$isunknown(observed[cycle][chain])) begin
          length = cycle + 1;
        end
      end
      errors = 0;
      inverted = Expected[chain] % 2;
      for (int cycle = Expected[chain] - 1; cycle < Cycles; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - Expected[chain] + 1][chain] ^ inverted)) begin
          errors++;
        end
      end
      if (length == Expected[chain] && errors == 0) begin
        passed++;
        $display("chain %0d: length %0d, %0d bits out as shifted in: pass", chain, length,
                 Cycles - Expected[chain] + 1);
      end else begin
        failed++;
        $display("chain %0d: length %0d, expected %0d, %0d of %0d bits wrong: FAIL", chain, length,
                 Expected[chain], errors, Cycles - Expected[chain] + 1);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift simulation failed");
    end
    $finish;
  end
endmodule
}]

# Run the simulator on the netlists, the models and the testbench, and pass
# only when every chain reports and none fails
write_file $work/timescale.v "`timescale 1ns / 1ps\n"
set files [concat [list $work/timescale.v $cells $work/extra_cells.v] [dict get $settings models] \
  [dict get $settings netlists] [list $work/scan_shift_tb.sv]]
write_file $work/files.f [join $files \n]\n
puts "Simulating $cycles shift cycles"
set run [open "|$simulator -f $work/files.f --top scan_shift_tb 2>@1"]
set summary {}
while {[gets $run line] >= 0} {
  puts $line
  regexp {^(\d+) passed, (\d+) failed$} $line -> passed failed
  if {[info exists passed]} {
    set summary [list $passed $failed]
  }
}
set finished [expr {![catch {close $run}]}]
if {!$finished || $summary ne [list $chains 0]} {
  puts "Scan shift simulation of $level: FAILED"
  exit 1
}
puts "Scan shift simulation of $level: passed"
