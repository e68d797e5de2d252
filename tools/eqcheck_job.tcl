# Writes the eqcheck job that proves a layout netlist against the RTL reference
# tclsh tools/eqcheck_job.tcl WORK_DIR THREADS WALL_SECONDS LIBERTY..

lassign $argv work threads wall
set libraries [lrange $argv 3 end]

# An x or an unwritten case arm in the RTL may take any value in the netlist.
set findings [open $work/in/findings.txt]
set loose [regexp -line {^(x|undriven|full_case|parallel_case)\s} [read $findings]]
close $findings

# Signal pads as plain buffers
# eqcheck takes a Liberty pad cell for a box, so scan_en and test_mode, held at
# their ports, would reach the core as free values. These models pass them on.
set pads [open $work/in/pad_logic.lib w]
puts $pads {library (pad_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  cell (sg13g2_IOPadIn) {
    area : 1;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut30mA) {
    area : 1;
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
}}
close $pads
lappend libraries in/pad_logic.lib

# The supply pads, corners and fillers of the pad ring have no signal pins.
set ring_cells {sg13g2_Corner sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
foreach width {200 400 1000 2000 4000 10000} {
  lappend ring_cells sg13g2_Filler$width
}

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
puts "ignored_cells: \[[join $ring_cells {, }]\]"
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
