# Global and detailed routing on Metal1 to Metal5, antennas and filler cells

source flow/common.tcl
open_stage 4_cts
read_modes shift

set_dont_use $dont_use_cells
protect_sram_pins

# Signals take Metal2 to Metal5 and reach cell pins on Metal1. TopMetal1 and
# TopMetal2 belong to the grid alone.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# global routing
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt

# Setup is repaired to 0.1 ns beyond the target, which detailed routing and
# extraction then spend.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.1
# Hold repair may not use the longest delay cell. Its steps of 0.25 ns at the
# fast corner cost 0.65 ns each at the slow one, and on the trig input they
# overshot hold and missed setup by 0.17 ns.
set_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas -iterations 3
detailed_placement
check_placement -verbose

# Filler cells go in before detailed routing, which then routes around them.
# The kit's decap cells break M1.b, so only plain fill cells are used.
filler_placement $filler_cells
global_connect

save_stage 5_1_grt

# detailed routing
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/reports/5_2_maze.log -verbose 1

check_antennas -report_file $build_dir/reports/5_2_antenna.rpt

save_stage 5_2_route
