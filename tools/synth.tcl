# Sovite-TXBF synthesis with gatesyn
# gatesyn tools/synth.tcl OUT_DIR THREADS RTL_FILES..

set out [lindex $argv 0]
set_thread_count [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

# slow corner: cells first for the units, then pads, SRAMs last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology, sizes from the views
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads, clock gates, scan flops, latches, delay cells and three-state drivers are
# placed only by the RTL or by the layout flow. Scan flops in particular must not be
# taken as mux flops, or the scan swap would find their test pins in use.
set_dont_use {sg13g2_IOPad* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}

# registers as written
# Constant and equal registers stay, so that sign-off pairs every RTL register with
# its flop, and no flop holds a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top sovite_txbf {*}$defines {*}$sources
read_sdc constraints/sovite_txbf_func.sdc

# revision cell pairs of the spare list
# Both cells of each pair and both their nets are kept, so that the unused cell
# stays for a metal fix and the bit net stays a live input of the read logic.
set chip [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "sovite_txbf"}]
set spare_list [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : "spares/spares.txt"}]
set revision_cells {}
set revision_nets {}
set file [open $spare_list]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $fields 0] eq "revision" && [lindex $fields 1] eq $chip} {
    lappend revision_cells [lindex $fields 3]
    lappend revision_nets [lindex [split [lindex $fields 8] =] 1]
  }
}
close $file
if {[llength $revision_cells] != 8} {
  error "synthesis: $spare_list lists [llength $revision_cells] revision cells for $chip, not 8"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

synthesize -stages $out/stages
write_netlist $out/sovite_txbf.v

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# cell counts, with and without buffers and ties
set counts {all 0 pads 0 macros 0 standard 0 buffers 0 ties 0 registers 0}
set usage [open $out/cell_usage.txt]
foreach line [split [read $usage] "\n"] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} continue
  dict incr counts all $count
  switch -glob $cell {
    sg13g2_IOPad* { dict incr counts pads $count }
    RM_IHPSG13_* { dict incr counts macros $count }
    default {
      dict incr counts standard $count
      if {[string match sg13g2_buf_* $cell]} { dict incr counts buffers $count }
      if {[string match sg13g2_tie* $cell]} { dict incr counts ties $count }
      if {[string match sg13g2_*df* $cell]} { dict incr counts registers $count }
    }
  }
}
close $usage
dict set counts logic [expr {[dict get $counts standard] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/cell_count.txt w]
dict for {name count} $counts { puts $report [format "%-10s %7d" $name $count] }
close $report
