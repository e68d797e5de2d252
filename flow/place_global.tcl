# Global placement of the scan-swapped netlist

source flow/common.tcl
open_stage 2_3_pdn
read_func_sdc

set_dont_use $dont_use_cells
protect_sram_pins
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The cells fill about 40% of the rows left beside the macros. A target density
# of 0.6 keeps units together and leaves room for the scan stitch and repair.
global_placement -density 0.60 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
