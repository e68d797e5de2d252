# Metal-only ECO on the routed database: connections change, cells stay

source flow/common.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $platform/setRC.tcl
run_hook hook_estimates

set block [ord::get_db_block]
set touched {}

# The spares, the revision pairs and their nets are dont_touch, so each change
# lifts the marks for its moment and puts them back.
proc reconnect {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [$block findNet $net_name]
  if {$iterm eq "NULL" || $new eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin or net $net_name"
  }
  set marks {}
  foreach net [list $old $new] {
    if {$net ne "NULL"} {
      lappend marks $net [$net isDoNotTouch]
      $net setDoNotTouch 0
      lappend touched [$net getName]
    }
  }
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new
  $inst setDoNotTouch $inst_mark
  foreach {net mark} $marks {
    $net setDoNotTouch $mark
  }
  puts "metal eco: $inst_name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}

# a cell's pin nets, for the change list
proc pin_net {inst_name pin} {
  global block
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set cells_before [llength [$block getInsts]]
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -start_incremental

source $::env(ECO_CHANGES)

# Only the touched nets lose their wires and are routed again, on Metal1 to
# Metal5, around the cells and fillers that stay where they are.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: [llength $touched] nets routed again: $touched"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
