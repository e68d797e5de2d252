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

global_route -start_incremental

# clock balance
# The register gates split the core clock into some seventy branches, which the
# tree builder balances only coarsely. On extracted wires at the slow corner,
# small branches and single leaves lay up to 0.13 ns before the median register
# and the modulator clock's branch 0.15 ns after it, against the 0.2 ns target
# between registers that exchange data. Each step below is judged on this
# extraction against the median arrival before any change. Registers behind the
# SRAM lead delay cells keep their intended offset. The falling-edge divider of
# elem_clk and the link domain in shift mode have steps of their own.
proc clock_registers {} {
  set registers {}
  set outer {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set is_gate [string match sg13g2_*lgcp* $master]
    if {!$is_gate && ![string match sg13g2_*df* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ni {core_clk mod_clk rb_gclk}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > 4.0} {
      continue
    }
    set gate ""
    set net [get_nets -of_objects $pin]
    set leaf_driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    while {1} {
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
      if {$driver eq ""} {
        break
      }
      set driver_master [get_property $driver ref_name]
      if {[string match sg13g2_dlygate* $driver_master]} {
        set gate lead
        break
      }
      if {[string match sg13g2_*lgcp* $driver_master]} {
        set gate [get_full_name $driver]
        break
      }
      if {![string match sg13g2_buf_* $driver_master]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    if {$is_gate} {
      if {$gate ne "" && $gate ne "lead"} {
        dict set outer $gate 1
      }
      continue
    }
    if {$gate ne "lead"} {
      lappend registers [list $arrival $gate $leaf_driver]
    }
  }
  return [list $registers $outer]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc arrival_range {registers} {
  set values [lsort -real [lmap register $registers {lindex $register 0}]]
  return [format "%.3f to %.3f ns" [lindex $values 0] [lindex $values end]]
}

lassign [clock_registers] registers outer
set center [median [lmap register $registers {lindex $register 0}]]
puts [format "eco: clock registers %s, median %.3f" [arrival_range $registers] $center]

# late leaves
# On the 140 MHz grade a few leaves arrive up to 0.11 ns after the median: a
# subtree of the register tree behind a weak buffer that drives a strong one, and
# the element output registers beside the pads at the end of the modulator
# clock's branch. For each leaf whose registers all arrive more than 0.07 ns
# late, the nearest buffer above it that can grow is sized up, which takes that
# stage's delay down without moving any sink. Leaves that share that buffer take
# no second step, so that the gains do not add up. The walk stops at a clock
# gate, so a gated branch is sped up only below its gate. The chip's configuration
# turns the step on (late_leaf_sizing). The 117.5 MHz chips took it from release
# 1.5, whose spare clusters left their modulator branch and register tree leaves
# up to 0.22 ns apart.
proc tree_drivers {pin} {
  set drivers {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$driver eq "" || ![string match sg13g2_buf_* [get_property $driver ref_name]]} {
      return $drivers
    }
    lappend drivers $driver
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
}

if {![info exists ::env(TXBF_LATE_LEAF_SIZING)] || $::env(TXBF_LATE_LEAF_SIZING) ni {0 1}} {
  error "eco: TXBF_LATE_LEAF_SIZING must be 0 or 1"
}
set resized {}
if {$::env(TXBF_LATE_LEAF_SIZING)} {
  set leaves {}
  foreach register $registers {
    lassign $register arrival gate driver
    if {$gate ne "lead" && [string match clkbuf_* $driver]} {
      dict lappend leaves $driver $arrival
    }
  }
  set larger {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16}
  dict for {leaf values} $leaves {
    if {[tcl::mathfunc::min {*}$values] <= $center + 0.07} {
      continue
    }
    foreach driver [tree_drivers [get_pins $leaf/A]] {
      set master [get_property $driver ref_name]
      if {[get_full_name $driver] in $resized} {
        break
      }
      if {[dict exists $larger $master]} {
        replace_cell $driver [dict get $larger $master]
        lappend resized [get_full_name $driver]
        puts "eco: $leaf late, [get_full_name $driver] from $master to [dict get $larger $master]"
        break
      }
    }
  }
  lassign [clock_registers] registers outer
}
puts [format "eco: %d buffers above late leaves sized up, registers %s" [llength $resized] [arrival_range $registers]]

# early branches
# A buffer goes in front of the clock pin of each gate whose registers arrive,
# at their median, more than 0.04 ns early, and a second one where they still
# do. Gates with gates behind them (the modulator clock) are not delayed.
set balance_count 0
for {set round 1} {$round <= 2} {incr round} {
  set branches {}
  foreach register $registers {
    lassign $register arrival gate
    dict lappend branches $gate $arrival
  }
  dict for {gate values} $branches {
    if {$gate ne "" && ![dict exists $outer $gate] && [median $values] < $center - 0.04} {
      incr balance_count
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/CLK] \
        -buffer_name clock_balance$balance_count -net_name clock_balance_net$balance_count
    }
  }
  lassign [clock_registers] registers outer
  puts [format "eco: round %d, %d buffers ahead of early gates, registers %s" $round $balance_count [arrival_range $registers]]
}

# late branches
# A gate whose registers arrive, at their median, more than 0.10 ns late takes
# its clock one level up the tree, from the input of the buffer that fed it.
set retapped 0
set branches {}
foreach register $registers {
  lassign $register arrival gate
  dict lappend branches $gate $arrival
}
dict for {gate values} $branches {
  if {$gate eq "" || [median $values] <= $center + 0.10} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set feed ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [$iterm getInst]
    }
  }
  if {$feed eq "" || ![string match sg13g2_buf_* [[$feed getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$feed findITerm A] getNet]
  incr retapped
}
lassign [clock_registers] registers outer
puts [format "eco: %d late gates fed one level up, registers %s" $retapped [arrival_range $registers]]

# early leaves
# A leaf of the tree whose registers all arrive more than 0.07 ns early gets a
# buffer in front of its own buffer's input, so that the leaf's wires stay as
# they are.
set leaves {}
foreach register $registers {
  lassign $register arrival gate driver
  dict lappend leaves $driver $arrival
}
set leaf_count 0
dict for {driver values} $leaves {
  if {[string match clkbuf_* $driver] && [tcl::mathfunc::max {*}$values] < $center - 0.07} {
    incr leaf_count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $driver/A] \
      -buffer_name clock_leaf_balance$leaf_count -net_name clock_leaf_balance_net$leaf_count
  }
}
lassign [clock_registers] registers outer
puts [format "eco: %d buffers ahead of early leaves, registers %s" $leaf_count [arrival_range $registers]]

# falling-edge divider
# The elem_clk divider is clocked through an inverter on the falling edge, so it
# is not among the registers above, while the clock tree tables count it with the
# register tree. On the 16-element chip of release 1.6 it came 0.09 ns before the
# next register there, and the tree missed the 0.2 ns target by 15 ps. Its clock
# pin's fall, which the rising edge gives through the same buffers and inverter,
# stands for its latency, since the falling edge's time differs between modes.
# While it arrives more than 0.07 ns before the median, a buffer goes in front of
# the clock pin, at most twice.
set divider_pin [get_pins -of_objects [get_cells -hierarchical *u_clk_rst.elem_clk_q*] -filter "name == CLK"]
if {[llength $divider_pin] != 1} {
  error "eco: the elem_clk divider's clock pin was not found"
}
set divider_count 0
for {set round 1} {$round <= 2} {incr round} {
  if {[get_property $divider_pin arrival_max_fall] >= $center - 0.07} {
    break
  }
  incr divider_count
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $divider_pin \
    -buffer_name clock_divider_balance$divider_count -net_name clock_divider_balance_net$divider_count
}
puts [format "eco: %d buffers ahead of the elem_clk divider, its clock %.3f ns" $divider_count \
  [get_property $divider_pin arrival_max_fall]]

# link domain in shift
# In shift mode the link domain's tree hangs from a core clock leaf through the
# test clock mux, and its registers exchange data with the register tree. On the
# 16-element chip of release 1.6 they came 0.13 ns before that tree's median, and
# the pair missed the 0.2 ns target by 18 ps. The link registers' latest arrival
# over the modes is their shift arrival, since link_clk's own tree is shorter.
# While its median lies more than 0.07 ns before the core median, a buffer goes
# in front of the mux's core clock input, which only shift mode uses, at most twice.
proc link_registers {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {"link_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

set mux_pin [get_pins -of_objects [get_cells -hierarchical *u_link_clk_mux*] -filter "name == A1"]
if {[llength $mux_pin] != 1 || [llength [link_registers]] == 0} {
  error "eco: the link clock mux or the link registers were not found"
}
set link_count 0
for {set round 1} {$round <= 2} {incr round} {
  if {[median [link_registers]] >= $center - 0.07} {
    break
  }
  incr link_count
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $mux_pin \
    -buffer_name clock_link_balance$link_count -net_name clock_link_balance_net$link_count
}
puts [format "eco: %d buffers ahead of the link clock mux, link registers %s at median %.3f ns" $link_count \
  [arrival_range [lmap arrival [link_registers] {list $arrival}]] [median [link_registers]]]

# repair
# The earlier stages repair on estimated wires. Here hold is repaired again on
# the extraction and aimed at 0.1 ns, twice their margin, because sign-off's own
# extraction reads a few tens of ps apart.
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
