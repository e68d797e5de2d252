# Writes the eqcheck job that proves a layout netlist against the RTL reference
# tclsh tools/eqcheck_job.tcl WORK_DIR THREADS WALL_SECONDS LIBERTY..

lassign $argv work threads wall
set libraries [lrange $argv 3 end]

# An x or an unwritten case arm in the RTL may take any value in the netlist.
set findings [open $work/in/findings.txt]
set loose [regexp -line {^(x|undriven|full_case|parallel_case)\s} [read $findings]]
close $findings

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: 'sovite_txbf'"
puts "verilog_design2_top: 'sovite_txbf'"
puts "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts "mode: replace"
puts "coarse_cells: true"
puts "golden_x: [expr {$loose ? "dont_care" : "free"}]"
puts "clock: \[core_clk, link_clk\]"
puts "control_rule: off"
puts "constants: {scan_en: 0, test_mode: 0}"
puts "hints: \['in/stages'\]"

# The pad ring's corners, fillers and bond pads are metal only and have no Liberty.
set ring_cells {sg13g2_Corner bondpad_70x70}
foreach width {200 400 1000 2000 4000 10000} {
  lappend ring_cells sg13g2_Filler$width
}
puts "ignored_cells: \[[join $ring_cells {, }]\]"
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
