# Metal revision 1 of sovite_txbf16

# REVISION bit 0 moves from the tie-low to the tie-high cell of its pair.
set bit_net [$block findNet u_core.u_cfg.u_rev0.tie_low]
foreach iterm [$bit_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] u_core.u_cfg.u_rev0.tie_high
}

# A live NAND2 moves to the spare NAND2 nearest to it. The spare takes the gate's
# inputs and output, and the gate, now unused, takes the spare's tie net, so that
# no cell is added, removed or moved. Gates on kept nets, such as the SRAM pins,
# are left alone.
set spares {}
foreach entry [read_spare_list] {
  if {[dict get $entry master] eq "sg13g2_nand2_2"} {
    lappend spares $entry
  }
}
set best {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2} || [$inst isDoNotTouch]} continue
  set usable 1
  foreach pin {A B Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      set usable 0
    }
  }
  if {!$usable} continue
  lassign [$inst getLocation] x y
  foreach entry $spares {
    set distance [expr {abs($x - round([dict get $entry x] * 1000)) + abs($y - round([dict get $entry y] * 1000))}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName] [dict get $entry name] [dict get [dict get $entry pins] A]]
    }
  }
}
lassign $best distance gate spare tie_net
puts "metal eco: $gate moves to $spare, [expr {$distance / 1000.0}] um away"

set gate_a [pin_net $gate A]
set gate_b [pin_net $gate B]
set gate_y [pin_net $gate Y]
reconnect $spare A $gate_a
reconnect $spare B $gate_b
set gate_inst [$block findInst $gate]
[$gate_inst findITerm Y] disconnect
lappend touched $gate_y
reconnect $spare Y $gate_y
reconnect $gate A $tie_net
reconnect $gate B $tie_net
