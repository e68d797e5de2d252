# Floorplan: die, pad ring, SRAM block, keep-outs and tracks

source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# core size
# Flops count at their scan twins' area, since the swap follows this stage.
set utilization 0.53
set aspect 1.3
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
set derived_height [snap_up [expr {$derived_width * $aspect}] $row_height]

# frozen outlines
# Each chip's outline was derived as above from its netlist at the RTL freeze and
# is kept from then on, so the pads, the ring and the supply feed points stay
# where the sign-off configuration and the pin map put them. The floorplan check
# holds the placed utilization to its band. The 140 MHz grade keeps the outline
# of the 16-element chip, so that both go in the same package and board footprint.
set frozen_outlines {
  sovite_txbf       {1471.20 1912.68}
  sovite_txbf16     {1522.08 1980.72}
  sovite_txbf16_140 {1522.08 1980.72}
}
set chip [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "sovite_txbf"}]
if {[dict exists $frozen_outlines $chip]} {
  lassign [dict get $frozen_outlines $chip] core_width core_height
} else {
  set core_width $derived_width
  set core_height $derived_height
  puts "floorplan: $chip has no frozen outline yet, so the derived one is used"
}
if {abs($derived_width - $core_width) > 0.02 * $core_width} {
  puts "floorplan: the netlist would now give a core of $derived_width x $derived_height um"
}

# die
# From the die edge inwards: 70 um for the seal ring, the 70 um bond pads,
# the 180 um pad cells, then 50 um for the core ring and the pad straps.
set io_offset 140
set pad_depth 180
set pad_width 80
set ring_gap 50
set margin [expr {$io_offset + $pad_depth + $ring_gap}]

set edge_pads {
  west {u_pad_iovss_w0 u_pad_iovdd_w0 u_pad_link_data0 u_pad_link_data1
        u_pad_link_data2 u_pad_link_data3 u_pad_vss_w u_pad_link_clk u_pad_vdd_w
        u_pad_link_valid u_pad_link_data4 u_pad_link_data5 u_pad_link_data6
        u_pad_link_data7 u_pad_iovdd_w1 u_pad_iovss_w1}
  east {u_pad_elem_out0 u_pad_elem_out1 u_pad_elem_out2 u_pad_elem_out3
        u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_elem_out4 u_pad_elem_out5
        u_pad_elem_out6 u_pad_elem_out7 u_pad_vss_e u_pad_elem_clk u_pad_vdd_e
        u_pad_elem_out8 u_pad_elem_out9 u_pad_elem_out10 u_pad_elem_out11
        u_pad_iovdd_e1 u_pad_iovss_e1 u_pad_elem_out12 u_pad_elem_out13
        u_pad_elem_out14 u_pad_elem_out15}
  south {u_pad_test_mode u_pad_rst_n u_pad_iovdd_s u_pad_vss_s u_pad_core_clk
         u_pad_vdd_s u_pad_iovss_s u_pad_trig u_pad_scan_en}
  north {u_pad_rb_data0 u_pad_rb_data1 u_pad_iovdd_n u_pad_vss_n u_pad_rb_clk
         u_pad_vdd_n u_pad_iovss_n u_pad_rb_data2 u_pad_rb_data3}
}

# Each edge needs its pads plus a gap of at least 5 um beside each for an I/O
# filler. Where the pads need more than the core gives, the die grows and the
# core stays centred.
set pad_gap 5
proc edge_need {pads} {
  global pad_width pad_gap
  return [expr {[llength $pads] * ($pad_width + $pad_gap) + $pad_gap}]
}
set horizontal_need [expr {max([edge_need [dict get $edge_pads south]], [edge_need [dict get $edge_pads north]])}]
set vertical_need [expr {max([edge_need [dict get $edge_pads west]], [edge_need [dict get $edge_pads east]])}]
set die_width [expr {ceil(max($core_width + 2 * $margin, $horizontal_need + 2 * ($io_offset + $pad_depth)))}]
set die_height [expr {ceil(max($core_height + 2 * $margin, $vertical_need + 2 * ($io_offset + $pad_depth)))}]

set core_x0 [snap_up [expr {($die_width - $core_width) / 2.0}] $site_width]
set core_y0 [snap_up [expr {($die_height - $core_height) / 2.0}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2), die %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach {edge row} {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH} {
  foreach name [dict get $edge_pads $edge] {
    if {[$block findInst $name] eq "NULL"} {
      error "floorplan: pad $name is not in the netlist"
    }
  }
  place_pads -row $row -mode uniform [dict get $edge_pads $edge]
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# core supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
connect_by_abutment

# Bond pads sit on the outer edge of every pad. The signal ports go on the pads,
# and the supply ports on the bond pads of the supply pads.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
place_io_terminals u_pad_*/pad

# signal ports on Metal5
# The terminal comes on TopMetal2, above the signal layers. The pad pin has the
# same rectangle on every layer from Metal2 up, so the port takes it on Metal5.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set shape {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$shape eq {}} {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$shape eq {}} {
    error "floorplan: port [$bterm getName] has no shape on its pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$shape
  $bpin setPlacementStatus FIRM
}

remove_io_rows

# SRAM block
# Two columns of four banks around a 300 um spine. In each pair the upper bank
# is R0 (pins down) and the lower one MX (pins up), facing a 90 um channel.
set bank_width 416.64
set bank_height 191.34
set spine 300.0
set pin_channel 90.0
set pair_gap 20.0
set block_width [expr {2 * $bank_width + $spine}]
set block_height [expr {4 * $bank_height + 2 * $pin_channel + $pair_gap}]
set block_x0 [snap_down [expr {$core_x0 + ($core_width - $block_width) / 2.0}] $site_width]
set block_y0 [expr {$core_y0 + [snap_down [expr {($core_height - $block_height) / 2.0}] $row_height]}]

set column_x [list $block_x0 [expr {$block_x0 + $bank_width + $spine}]]
set slot_y [list \
  [expr {$block_y0 + 3 * $bank_height + 2 * $pin_channel + $pair_gap}] \
  [expr {$block_y0 + 2 * $bank_height + $pin_channel + $pair_gap}] \
  [expr {$block_y0 + $bank_height + $pin_channel}] \
  $block_y0]
set slot_orient {R0 MX R0 MX}

# Banks 0 to 3 fill the west column from the top, 4 to 7 the east column.
set banks {}
set table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_macro} {
    if {![regexp {bank[^0-9]*([0-7])} [$inst getName] -> index]} {
      error "floorplan: no bank number in [$inst getName]"
    }
    dict set banks $index $inst
  } elseif {$master eq $table_macro} {
    lappend table $inst
  }
}
if {[dict size $banks] != 8 || [llength $table] != 1} {
  error "floorplan: expected 8 banks and 1 element table, found [dict size $banks] and [llength $table]"
}

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set column [expr {$index / 4}]
  set slot [expr {$index % 4}]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [lindex $column_x $column] [lindex $slot_y $slot]] \
    -orientation [lindex $slot_orient $slot]
}

# The element table lies on the south core edge below the spine, pins up.
set table_width 596.48
set table_x [snap_down [expr {$core_x0 + ($core_width - $table_width) / 2.0}] $site_width]
place_macro -macro_name [[lindex $table 0] getName] -exact \
  -location [list $table_x $core_y0] -orientation MX

foreach inst [concat [dict values $banks] $table] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# A 10 um halo on every side of each macro holds no cell: no rows, and a hard
# blockage so that global placement sees it too. The 20 um between pairs is
# therefore free of cells, and the pin channels keep 70 um of rows.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat [dict values $banks] $table] {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}]
  set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}]
  set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}]
  set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# routing tracks
# Tracks on the cells' own grid (0.48 across, 0.42 up) on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 2_1_floorplan
report_design_area
