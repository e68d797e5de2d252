# Electrical repair, legal placement and the placed timing

source flow/common.tcl
open_stage 3_2_scan_stitch
read_func_sdc

set_dont_use $dont_use_cells
protect_sram_pins
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_placement_padding -global -left 1 -right 1

# slew, load and fanout, which also builds the scan_en tree
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

detailed_placement
optimize_mirroring
tee -file $build_dir/reports/3_place_check_placement.rpt {check_placement -verbose}

# placed timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/reports/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# checks read in CI
tee -file $build_dir/reports/3_place_check_setup.rpt -quiet {check_setup -verbose}
tee -file $build_dir/reports/3_place_power_grid.rpt {check_power_grid -net VDD}
tee -file $build_dir/reports/3_place_power_grid.rpt -append {check_power_grid -net VSS}

save_stage 3_place
write_verilog $build_dir/3_place.v
