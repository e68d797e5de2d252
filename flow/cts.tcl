# Clock trees, the early SRAM clock branch and repair behind the tree

source flow/common.tcl
open_stage 3_place
read_func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
protect_sram_pins
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_placement_padding -global -left 1 -right 1

# SRAM clock pins off the tree
# The macros' clocks must reach them well before their access and BIST
# registers, or hold fails on pins where no buffer may go. They are taken off
# the clock net here and fed from their own short branch once the register
# tree stands.
set srams {}
set sram_root ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$sram_root eq ""} {
      set sram_root $net
    } elseif {$net ne $sram_root} {
      error "cts: [$inst getName]/$pin is on [$net getName], not on [$sram_root getName]"
    }
    $iterm disconnect
  }
  lappend srams $inst
}
puts "cts: [llength $srams] SRAMs taken off [$sram_root getName]"

# register trees
# Leaves stay at 8 sinks, the fanout limit of the kit's Liberty, and the tree
# may spend no more than 0.2 ns of skew.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.2

# SRAM branch
# A strong buffer beside the clock pad, one buffer for each column, and a buffer
# beside each macro's clock pin that drives A_CLK and A_BIST_CLK together. Three
# levels keep the branch well ahead of the register tree, whose leaves lie a
# dozen levels down.
proc place_cell {inst x y} {
  global dbu
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc pin_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {name master input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set bank_bottom 1e9
set bank_top -1e9
foreach inst $srams {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $bank_macro} {
    set bank_bottom [expr {min($bank_bottom, [$box yMin] / double($dbu))}]
    set bank_top [expr {max($bank_top, [$box yMax] / double($dbu))}]
  }
}

set clock_pad [[$block findInst u_pad_core_clk] findITerm p2c]
lassign [pin_center $clock_pad] pad_x pad_y
set branch_root [add_buffer early_clock_root sg13g2_buf_16 $sram_root]
place_cell $branch_root $pad_x [expr {[$core yMin] / double($dbu) + 2.0}]

# The column buffers stand in the spine at half the block's height, so that
# every bank of a column lies within about 500 um.
set halves {}
foreach side {west east} {
  set half [add_buffer sram_clock_$side sg13g2_buf_16 [[$branch_root findITerm X] getNet]]
  set x [expr {$side eq "west" ? $core_x - 120.0 : $core_x + 120.0}]
  place_cell $half $x [expr {($bank_bottom + $bank_top) / 2.0}]
  dict set halves $side $half
}

set index 0
foreach inst $srams {
  set pin [$inst findITerm A_CLK]
  lassign [pin_center $pin] pin_x pin_y
  set side [expr {$pin_x < $core_x ? "west" : "east"}]
  set feed [[[dict get $halves $side] findITerm X] getNet]
  set leaf [add_buffer sram_clock_leaf$index sg13g2_buf_8 $feed]
  incr index

  # Beside the pin, just outside the 10 um halo on the pin side.
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set y [expr {$pins_up ? [$box yMax] / double($dbu) + 12.0 : [$box yMin] / double($dbu) - 16.0}]
  place_cell $leaf $pin_x $y
  foreach clock_pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $clock_pin] connect [[$leaf findITerm X] getNet]
  }
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# SRAM clock lead
# Each macro's clock must reach it at least 0.35 ns before the registers that
# drive its pins, at the fast corner. Where the register tree is too quick for
# that, a delay cell goes in front of those registers' clock pins, a round at a
# time, until every macro leads by 0.40 ns.
proc pin_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [regexp {^A_(BIST_)?CLK$|^A_DLY$} $name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL"} {
        lappend registers [$driver getInst]
      }
    }
  }
  return [lsort -unique $registers]
}

proc clock_lead {inst} {
  set sram_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_min_rise]
  set earliest 1e9
  foreach register [pin_registers $inst] {
    set arrival [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [expr {$earliest - $sram_arrival}]
}

set lead_target 0.40
set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set late {}
  foreach inst $srams {
    set lead [clock_lead $inst]
    puts [format "cts: round %d, %s leads its registers by %.3f ns" $round [$inst getName] $lead]
    if {$lead < $lead_target} {
      lappend late $inst
    }
  }
  if {$late eq ""} {
    break
  }
  foreach inst $late {
    set groups {}
    foreach register [pin_registers $inst] {
      set clock_pin [$register findITerm CLK]
      dict lappend groups [[$clock_pin getNet] getName] "[$register getName]/CLK"
    }
    # A delay cell drives at most four clock pins. With eight, their slew reached
    # 154 ps at the typical corner, over the 150 ps that sign-off allows.
    dict for {net pins} $groups {
      for {set first 0} {$first < [llength $pins]} {incr first 4} {
        incr delay_count
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [lrange $pins $first $first+3]] \
          -buffer_name sram_lead_delay$delay_count -net_name sram_lead_clock$delay_count
      }
    }
  }
  detailed_placement
}
puts "cts: $delay_count delay cells ahead of SRAM registers"

estimate_parasitics -placement

report_clock_skew -corner slow
report_clock_skew -corner fast

# repair behind the tree
# The SDC is read again with the tree built, so that port budgets count from the
# tree's real arrival, and the shift mode joins as scenes of its own.
read_modes shift

# scan enable delay line
# scan_en is held from 0 ns at the pin, and its buffer tree reaches the SCE pins
# up to 1.7 ns (slow) ahead of the clock tree. Delay cells right behind the pad
# mend that for every scan flop at once, where hold repair would pad each leaf
# net. Functional timing never sees them, because scan_en is held low there.
proc scan_en_hold {} {
  set worst 1e9
  foreach scene {shift_slow shift_fast} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scene $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_en_delays 0
estimate_parasitics -placement
while {[scan_en_hold] < 0.15 && $scan_en_delays < 8} {
  incr scan_en_delays
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$scan_en_net getName]] \
    -buffer_name scan_en_delay$scan_en_delays -net_name scan_en_delayed$scan_en_delays
  estimate_parasitics -placement
}
puts [format "cts: %d delay cells behind the scan_en pad, worst shift hold from scan_en %.3f ns" \
  $scan_en_delays [scan_en_hold]]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
# Hold repair may not use the longest delay cell. Its steps of 0.25 ns at the
# fast corner cost 0.65 ns each at the slow one, and on the trig input they
# overshot hold and missed setup by 0.17 ns.
set_dont_use sg13g2_dlygate4sd3_1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/4_cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
