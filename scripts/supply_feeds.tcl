# [power] sources for sign-off: a point on the core ring in front of each core supply pad
# openroad -no_init -exit scripts/supply_feeds.tcl, with DEF naming a placed layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
               $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ring sides
set rings {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "RING"} {
        lappend rings [list $net [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# the nearest ring side across from each pad's centre
set sources {VDD {} VSS {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set nearest inf
  foreach ring $rings {
    lassign $ring ring_net layer x0 y0 x1 y1
    if {$ring_net ne $net} continue
    if {$x1 - $x0 > $y1 - $y0 && $x >= $x0 && $x <= $x1} {
      set point [list $layer $x [expr {($y0 + $y1) / 2}]]
    } elseif {$y1 - $y0 > $x1 - $x0 && $y >= $y0 && $y <= $y1} {
      set point [list $layer [expr {($x0 + $x1) / 2}] $y]
    } else {
      continue
    }
    set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $point
    }
  }
  if {![llength $best]} {
    error "no $net ring side faces [$inst getName]"
  }
  lassign $best layer px py
  dict lappend sources $net [format {["%s", %.1f, %.1f]} $layer [expr {$px / $dbu}] [expr {$py / $dbu}]]
}

dict for {net points} $sources {
  puts "sources.$net = \[[join [lsort $points] {, }]\]"
}
