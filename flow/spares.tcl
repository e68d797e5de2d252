# Spare clusters and revision cell pairs at their listed sites

source flow/common.tcl
open_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set entries [read_spare_list]

proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient [string map {N R0 FS MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# spare cells and their tie nets
# Spare gates, diodes, ties and tie nets are dont_touch so that repair and the
# tie fanout repair leave them alone. The spare flops are not, because a
# dont_touch flop stops the tree builder; their clock is on a tie net.
set created 0
set tie_nets {}
foreach entry $entries {
  if {[dict get $entry kind] eq "revision"} continue
  dict with entry {
    if {[$block findInst $name] ne "NULL"} {
      error "spares: $name is already in the design"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "spares: no master $master for $name"
    }
    place_fixed $inst $x $y $orient
    dict for {pin net_name} $pins {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend tie_nets $net
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spares: $master has no pin $pin"
      }
      $iterm connect $net
    }
    if {![string match sg13g2_sdf* $master]} {
      $inst setDoNotTouch 1
    }
    incr created
  }
}

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# revision cell pairs
# Both cells of a pair and both nets stay, so that a metal fix can move the bit
# net to the other cell.
set pairs 0
foreach entry $entries {
  if {[dict get $entry kind] ne "revision"} continue
  dict with entry {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "spares: revision cell $name ($master) is not in the netlist"
    }
    place_fixed $inst $x $y $orient
    dict for {pin net_name} $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "spares: revision cell $name/$pin is not on $net_name"
      }
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch 1
    incr pairs
  }
}

global_connect
puts "spares: $created spare cells and $pairs revision cells placed"

save_stage 2_4_spares
