# Standard delay file of a netlist at one corner, for a simulation with gate delays
#
# Reads the same kit views as the port slack sessions, the netlist and, where one is
# given, its extracted parasitics, and writes the cell and wire delays of the
# functional mode. Without parasitics the delays are those of the pin loads alone,
# as for a synthesized netlist.
#
# environment: SDF_CORNER (slow, typ or fast), SDF_NETLIST, SDF_SPEF (optional),
# SDF_OUT, and the chip figures that the constraints read

set corner $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set out $::env(SDF_OUT)
set spef [expr {[info exists ::env(SDF_SPEF)] ? $::env(SDF_SPEF) : ""}]

proc fail {message} {
  puts stderr "write_sdf: FAIL $message"
  exit 1
}

if {![file readable $netlist]} {
  fail "netlist $netlist cannot be read"
}
if {$spef ne "" && ![file readable $spef]} {
  fail "parasitics $spef cannot be read"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
  }
  typ {
    set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "corner must be slow, typ or fast"
  }
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
foreach file [concat $libs $lefs constraints/sovite_txbf_func.sdc constraints/sovite_txbf_common.sdc] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design sovite_txbf} message]} {
  fail "the netlist does not link: $message"
}
if {$spef ne ""} {
  read_spef $spef
}
set_cmd_units -time ns -capacitance pF
read_sdc constraints/sovite_txbf_func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdf -divider . -digits 4 $out
if {![file exists $out] || [file size $out] < 1000} {
  fail "no delays written to $out"
}
puts "write_sdf: $corner delays of $netlist written to $out"
