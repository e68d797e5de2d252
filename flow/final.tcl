# Extraction, routed timing and the hand-off database

source flow/common.tcl
open_stage 5_2_route
read_modes

# checks of the routed layout
check_placement -verbose
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# routed timing
# Extraction reads each port net as open, because its bond pad only touches the
# pad's pin edge to edge and no wire joins them. Those nets lie outside the pads
# and carry no timing, so faults are kept there and only there.
tee -variable extraction_log \
  [list extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
foreach {match net_name} [regexp -all -inline {RCX-0570\] Net (\S+) is open} $extraction_log] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "final: net $net_name is open"
  }
}
write_spef $build_dir/6_final.spef

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/6_final_hold.rpt
report_checks -path_delay max -scene shift_slow -group_path_count 5 -format end \
  > $build_dir/reports/6_final_shift_setup.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format end \
  > $build_dir/reports/6_final_shift_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/6_final_electrical.rpt
report_clock_skew -corner slow
report_clock_skew -corner fast
report_design_area

save_stage 6_final
write_verilog $build_dir/6_final.v
