# Hand-off views of the final layout: LEF abstract and the chip's timing at its pins
# One corner a session, so each view carries only its own corner's delays.

source flow/common.tcl
set corner $::env(VIEW_CORNER)
open_stage 6_final

read_func_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/6_final.$corner.spef

file mkdir $build_dir/views
write_timing_model -corner $corner -library_name sovite_txbf_$corner $build_dir/views/sovite_txbf_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/sovite_txbf.lef
}
