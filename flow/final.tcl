# Extraction, routed timing and the hand-off database

source flow/common.tcl
open_stage 5_3_eco
read_modes {shift mbist}

# checks of the routed layout
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# routed timing on extracted wires
read_extraction 6_final

# each mode at both corners
foreach {scene name} {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast
                      mbist_slow mbist_slow mbist_fast mbist_fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_final_${name}_setup.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_final_${name}_hold.rpt
  set slacks {}
  foreach delay {max min} {
    lappend slacks [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scene $scene] \
      {get_property $path slack}]]
  }
  puts [format "final: %-10s setup %7.3f ns, hold %7.3f ns" $name {*}$slacks]
}
report_worst_slack -max
report_worst_slack -min
report_tns
# The output pads' outside pins show here against their own Liberty limits, which
# sign-off replaces by the range of their delay tables for the board loads.
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/6_final_electrical.rpt
report_clock_skew -corner slow
report_clock_skew -corner fast
report_design_area

save_stage 6_final
write_verilog $build_dir/6_final.v
