# Timing ECO on the routed database, judged on extracted wires

source flow/common.tcl
open_stage 5_2_route
read_modes shift

set_dont_use $dont_use_cells
protect_sram_pins
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# extracted timing before the ECO
read_extraction 5_3_eco_before
report_worst_slack -max
report_worst_slack -min
report_tns

# Every net's pins and where their cells stand, so that only the nets that the
# repair touches are routed again.
set block [ord::get_db_block]
proc net_pins {} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [net_pins]

# repair
# The earlier stages repair on estimated wires. Here hold is repaired again on
# the extraction and aimed at 0.1 ns, twice their margin, because sign-off's own
# extraction reads a few tens of ps apart.
global_route -start_incremental
set_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.1
repair_timing -setup -skip_pin_swap -setup_margin 0.05
detailed_placement
check_placement -verbose

set touched 0
set after [net_pins]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental

# detailed routing of the changed nets, around the filler cells
filler_placement $filler_cells
global_connect
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt

save_stage 5_3_eco
