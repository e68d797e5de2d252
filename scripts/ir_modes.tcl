# Static IR drop of one supply net in scan shift, on the final layout
# openroad -no_init -threads 1 -exit scripts/ir_modes.tcl, with IR_DEF, IR_SPEF, IR_SDC, IR_NET,
# IR_SOURCES ("layer x y" in um, one source a line) and IR_OUT set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
puts "IR_MODES layout $::env(IR_DEF)"

# layout
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
               $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
  read_lef $lef
}
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(IR_DEF)

# typical corner, as the sign-off power run
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_spef $::env(IR_SPEF)
read_sdc $::env(IR_SDC)

# shift activity
# scan_en stays high for the whole shift, so every clock gate passes every edge of the
# 25 MHz tester clock. Each register output, scan lockup latches included, takes a new
# random bit on half the edges; the logic behind them is propagated from there.
set_case_analysis 1 [get_ports scan_en]
set_power_activity -input -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports rst_n] -activity 0 -duty 1
set register_outputs {}
foreach pin [all_registers -output_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_* $cell] && ![string match *lgcp* $cell]} {
    lappend register_outputs $pin
  }
}
if {[llength $register_outputs] < 1000} {
  error "only [llength $register_outputs] register outputs found"
}
set_power_activity -pins $register_outputs -activity 0.5 -duty 0.5 -clock [get_clocks core_clk]
puts "IR_MODES register_outputs [llength $register_outputs]"
report_power

# pads
# The pads draw their own current from IOVDD and IOVSS, and the sign-off IR check
# leaves it out, so their power is zeroed here too.
set block [ord::get_db_block]
set pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    incr pads
  }
}
puts "IR_MODES pads_zeroed $pads"

# feed points
# The solver feeds a net at its block pins. The pins on the bond pads become plain
# wires, and one 10 um square on the ring in front of each core supply pad becomes the pin.
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $::env(IR_DEF)"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} {
  set term [odb::dbBTerm_create $net ${net_name}_feed]
}
set feed [odb::dbBPin_create $term]
set sources 0
foreach line [split [string trim $::env(IR_SOURCES)] \n] {
  lassign $line layer_name x y
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name for a source of $net_name"
  }
  set half [expr {5 * $dbu}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $feed $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr sources
}
$feed setPlacementStatus FIRM
puts "IR_MODES sources $net_name $sources"

# solve
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 1.2 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
analyze_power_grid -net $net_name -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
puts "IR_MODES done $net_name"
