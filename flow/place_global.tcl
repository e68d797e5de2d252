# Global placement of the scan-swapped netlist

source flow/common.tcl
open_stage 2_4_spares
read_func_sdc

set_dont_use $dont_use_cells
protect_sram_pins
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The cells fill about 40% of the rows left beside the macros. A target density
# of 0.6 keeps units together and leaves room for the scan stitch and repair.
global_placement -density 0.60 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# SRAM access registers beside their pins
# Nothing may buffer the net between an access register and its macro pin, and
# global placement left some registers far off (an element table data register
# 950 um away, with 1.5 ns of slew at its pin, and the table's weight read
# registers up to 430 um away, 3 fF over the read pins' load limit). Every cell
# on such a net, the register and the gate that feeds its output back for the
# load enable, is moved just outside the macro's halo on the pin side if it lies
# more than 40 um off. The detailed placement then finds it a legal site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set target_y [expr {$pins_up ? [$box yMax] + 14 * $dbu : [$box yMin] - 18 * $dbu}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN|DOUT)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      if {abs($x - $pin_x) + abs($y - $target_y) > 40 * $dbu} {
        $cell setLocation $pin_x $target_y
        incr moved
      }
    }
  }
}
puts "place: $moved cells on SRAM pin nets moved beside their pins"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
