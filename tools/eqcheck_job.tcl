# eqcheck job file
package require json

# Take the clocks from the design description
set source [open $env(EQ_DESIGN)]
set clocks [lmap clock [dict get [json::json2dict [read $source]] clocks] {dict get $clock port}]
close $source

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/net.v in/ref.v.boxes}]"
puts "verilog_design1_top: '$env(EQ_TOP)'"
puts "verilog_design2_top: '$env(EQ_TOP)'"
puts "liberty_files: [quoted $env(EQ_LIBS)]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"

# Turn the control rule off under several clocks, which leaves glitches and crossings unchecked
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}

# Hold the scan shift off, so that the scan flops load their data inputs
puts "constants: {scan_en: 0}"

puts "hints: [quoted in/stages]"
puts "budget_wall_s: $env(EQ_BUDGET_S)"
puts "threads: $env(EQ_THREADS)"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
