# Scan stitch by location: 8 chains from link_data[i] to the elem_out[i] mux

source flow/common.tcl
open_stage 3_1_place_gp

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a flop: the cell that makes its clock, found through buffers
# and inverters, and the number of inversions on the way. Flops behind the same
# clock gate or mux share a domain, and an odd count marks a falling edge. The
# register gates (u_cg_*) are balanced with the tree that feeds them, so their
# flops stay in that tree's domain and need no lockup latch.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "port:[$net getName]" $inversions]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {$master eq "sg13g2_slgcp_1" && [string match *u_cg_* [$cell getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list "[$cell getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
    set net [[$cell findITerm A] getNet]
  }
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# spare flops
# The spare clusters' scan flops stay off every chain until a metal fix takes
# one into use, so the listed ones are skipped.
set scan_masters [dict values $scan_twin]
set spare_flops {}
foreach entry [read_spare_list] {
  if {[dict get $entry kind] ne "cell" || [lsearch -exact $scan_masters [dict get $entry master]] < 0} {
    continue
  }
  set name [dict get $entry name]
  if {[$block findInst $name] eq "NULL"} {
    error "scan stitch: spare flop $name is not in the design"
  }
  dict set spare_flops $name 1
}
puts "scan stitch: [dict size $spare_flops] spare flops left off the chains"

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [dict exists $spare_flops [$inst getName]]} {
    continue
  }
  lassign [center $inst] x y
  lassign [clock_domain $inst] domain falling
  dict set flops [$inst getName] [dict create inst $inst x $x y $y domain $domain falling $falling]
}
set flop_count [dict size $flops]
puts "scan stitch: $flop_count flops"

# chain ends
# Chain i starts on the core side of the link_data[i] pad and ends on input A1
# of the elem_out[i] mux, whose tie cell is removed.
set chain_in {}
set chain_out {}
set chain_target {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst u_pad_link_data$chain]
  set mux [$block findInst u_scan_mux$chain]
  dict set chain_in $chain [[$pad findITerm p2c] getNet]
  dict set chain_out $chain [$mux findITerm A1]
  set target [expr {([lindex [center $pad] 1] + [lindex [center $mux] 1]) / 2.0}]
  lappend chain_target [list $chain $target]
}

# stripes
# The flops are cut by height into 8 stripes of equal count, and the stripes go
# to the chains in the order of their pads' heights.
set by_height [lsort -real -index 1 [lmap {name info} $flops {list $name [dict get $info y]}]]
set chain_by_height [lmap item [lsort -real -index 1 $chain_target] {lindex $item 0}]
set members {}
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set first [expr {$stripe * $flop_count / $chain_count}]
  set last [expr {($stripe + 1) * $flop_count / $chain_count - 1}]
  dict set members [lindex $chain_by_height $stripe] [lmap item [lrange $by_height $first $last] {lindex $item 0}]
}

# order inside a stripe
# Each clock domain of a stripe is walked on its own, so that a chain changes
# domain only a few times. A domain is walked in an odd number of lanes about
# 36 um high, west to east, back, and west to east again, and the domains follow
# one another from west to east, so every chain ends on the east side.
set lane_height 36.0

proc serpentine {names upward} {
  global flops lane_height
  set heights [lmap name $names {dict get $flops $name y}]
  set bottom [tcl::mathfunc::min {*}$heights]
  set top [tcl::mathfunc::max {*}$heights]
  set lanes [expr {max(1, int(round(($top - $bottom) / $lane_height)))}]
  if {$lanes % 2 == 0} {
    incr lanes
  }
  set step [expr {max(1e-3, ($top - $bottom) / $lanes)}]

  set lane_members {}
  foreach name $names {
    set lane [expr {min($lanes - 1, int(([dict get $flops $name y] - $bottom) / $step))}]
    if {!$upward} {
      set lane [expr {$lanes - 1 - $lane}]
    }
    dict lappend lane_members $lane [list $name [dict get $flops $name x]]
  }

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $lane_members $lane]} {
      continue
    }
    set direction [expr {$lane % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 [dict get $lane_members $lane]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc first_stage_not_last {order} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [string match *stage_1_q* [lindex $order $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

set orders {}
dict for {chain names} $members {
  set domains {}
  foreach name $names {
    dict lappend domains [dict get $flops $name domain] $name
  }
  set domain_x {}
  dict for {domain group} $domains {
    set sum 0.0
    foreach name $group {
      set sum [expr {$sum + [dict get $flops $name x]}]
    }
    lappend domain_x [list $domain [expr {$sum / [llength $group]}]]
  }

  # The walk starts in the lane nearer the chain's input pad.
  set pad_y [lindex [center [$block findInst u_pad_link_data$chain]] 1]
  set stripe_y [lmap name $names {dict get $flops $name y}]
  set upward [expr {abs($pad_y - [tcl::mathfunc::min {*}$stripe_y]) <= abs($pad_y - [tcl::mathfunc::max {*}$stripe_y])}]

  # A domain's last flop feeds a lockup latch, so it must not be the first stage
  # of a synchronizer, whose output may feed only the second stage.
  set order {}
  foreach item [lsort -real -index 1 $domain_x] {
    lappend order {*}[first_stage_not_last [serpentine [dict get $domains [lindex $item 0]] $upward]]
  }

  # Falling-edge flops (the elem_clk divider) head their chain: the next flop
  # captures half a period after them, so no lockup latch is needed there.
  set falling [lmap name $order {expr {[dict get $flops $name falling] ? $name : [continue]}}]
  set rising [lmap name $order {expr {[dict get $flops $name falling] ? [continue] : $name}}]
  set order [concat $falling $rising]

  # The first stage of a synchronizer must not end a chain either, where its
  # metastable output would go straight to the pad.
  dict set orders $chain [first_stage_not_last $order]
}

# wiring
# Between flops of different clock domains a lockup latch, open while the
# launching clock is low, holds the bit for half a period against the skew
# between the two branches of the tree.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0

# The Q of an SRAM access register is kept out of repair, so a scan wire joined
# to it straight could never be buffered, however far the next flop of the chain
# lies. The chain therefore leaves these registers through a buffer of its own
# beside the register, and only the buffer's input joins the protected net.
set branch_master [$db findMaster sg13g2_buf_1]
set branch_count 0

proc connect_scan {inst pin net} {
  global block branch_master branch_count
  if {[$net isDoNotTouch]} {
    incr branch_count
    set name "scan_branch_$branch_count"
    set buffer [odb::dbInst_create $block $branch_master $name]
    set box [[[driver_of $net] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm X] connect $net
  }
  [$inst findITerm $pin] connect $net
}

proc scan_output {inst} {
  global block
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc add_lockup_latch {from_inst to_inst chain} {
  global block latch_master tie_master latch_count dbu
  incr latch_count
  set name "scan_lockup_${chain}_$latch_count"
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  connect_scan $latch D [scan_output $from_inst]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  set high [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out

  lassign [center $from_inst] x0 y0
  lassign [center $to_inst] x1 y1
  foreach cell [list $latch $tie] {
    $cell setLocation [expr {int(($x0 + $x1) / 2.0 * $dbu)}] [expr {int(($y0 + $y1) / 2.0 * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  return $out
}

set report [open $build_dir/reports/scan_chains.txt w]
dict for {chain order} $orders {
  set source [dict get $chain_in $chain]
  set previous ""
  foreach name $order {
    set inst [dict get $flops $name inst]
    if {$previous ne "" && [dict get $flops $previous domain] ne [dict get $flops $name domain]
        && ![dict get $flops $previous falling]} {
      set source [add_lockup_latch [dict get $flops $previous inst] $inst $chain]
    }
    connect_scan $inst SCD $source
    set source [scan_output $inst]
    set previous $name
    puts $report "$chain $name"
  }

  set sink [dict get $chain_out $chain]
  set tie_net [$sink getNet]
  $sink disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  connect_scan [$sink getInst] A1 $source
  puts [format "scan stitch: chain %d has %d flops" $chain [llength $order]]
}
close $report

global_connect
puts "scan stitch: $latch_count lockup latches, $branch_count buffered branches off SRAM pin nets"

save_stage 3_2_scan_stitch
