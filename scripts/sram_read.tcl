# SRAM read of every macro against one macro cycle, at one mode and the slow corner

set mode $::env(SRAM_READ_MODE)
set netlist $::env(SRAM_READ_NETLIST)
set spef $::env(SRAM_READ_SPEF)
set out_dir $::env(SRAM_READ_OUT)
set sdc [expr {[info exists ::env(SRAM_READ_SDC)] ? $::env(SRAM_READ_SDC) : "constraints/sovite_txbf_$mode.sdc"}]

# Any error ends the session with exit status 1, so make never takes a half
# written table for a result.
proc fail {message} {
  puts "FAIL sram_read $::mode $message"
  exit 1
}

if {$mode ni {func mbist}} {
  fail "mode must be func or mbist"
}

# kit views, slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
foreach file [concat $lefs $libs [list $netlist $spef $sdc constraints/sovite_txbf_common.sdc]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design sovite_txbf
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef ($message)"
}
set_cmd_units -time ns -capacitance pF
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc ($message)"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
with_output_to_variable unused {report_worst_slack -max}

# macros and their read arcs
set macros [get_cells -filter "is_memory"]
if {[llength $macros] == 0} {
  fail "the netlist has no SRAM macro"
}

proc pin_of {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no pin $port"
}

proc late_arrival {pin} {
  set worst {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "[get_full_name $pin] has no $property"
    }
    lappend worst $value
  }
  return [tcl::mathfunc::max {*}$worst]
}

# Clock-to-data-out of every output, from the late arrival at the output less
# that at the clock pin. The SDC's late derate is in both, so the difference is
# the derated Liberty arc at the pin's own load and the clock pin's slew.
proc access_times {} {
  global macros
  set times {}
  foreach macro $macros {
    set worst {}
    foreach arc_set [[get_property $macro liberty_cell] timing_arc_sets] {
      if {[$arc_set role] ne "Reg Clk to Q"} {
        continue
      }
      set clock_pin [pin_of $macro [get_name [$arc_set from]]]
      set output [pin_of $macro [get_name [$arc_set to]]]
      set access [expr {[late_arrival $output] - [get_property $clock_pin arrival_max_rise]}]
      if {$worst eq "" || $access > [lindex $worst 0]} {
        set worst [list $access $output $clock_pin]
      }
    }
    if {$worst eq ""} {
      fail "[get_full_name $macro] has no clock-to-output arc"
    }
    dict set times [get_full_name $macro] $worst
  }
  return $times
}

set derated [access_times]

# read paths
# The worst setup path through any output of the macro, and the registers that
# every output's worst path ends on.
set report_file [open $out_dir/sram_read_paths_$mode.rpt w]
set rows {}
foreach macro $macros {
  set macro_name [get_full_name $macro]
  lassign [dict get $derated $macro_name] access output clock_pin
  set clock [get_property $clock_pin clocks]
  if {[llength $clock] != 1} {
    fail "$macro_name/[get_name $clock_pin] receives [llength $clock] clocks"
  }
  set outputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    lappend outputs $pin
  }

  set path_ends [find_timing_paths -through $outputs -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set registers {}
  set worst {}
  foreach path_end $path_ends {
    if {![$path_end is_check]} {
      fail "$macro_name reaches [get_full_name [$path_end pin]], which is no register"
    }
    lappend registers [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [$path_end pin]]
    }
  }
  if {$worst eq ""} {
    fail "$macro_name has no timed read path"
  }
  lassign $worst slack worst_pin
  set endpoint [get_full_name $worst_pin]

  # The clock uncertainty that the SDC sets on the read register is taken from
  # the worst path's report, the one place that shows it. The report frees the
  # path ends found above.
  with_output_to_variable text report_checks -through $outputs -to $worst_pin -path_delay max -digits 4 \
    -format full_clock_expanded
  puts $report_file $text
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty$} $text match uncertainty]} {
    fail "the read path of $macro_name reports no clock uncertainty"
  }

  set period [get_property $clock period]
  dict set rows $macro_name [list [get_property $macro ref_name] [get_name $clock_pin] [get_name $clock] \
    $period [expr {-$uncertainty}] [format %.4f [get_property $clock_pin slew_max]] [get_name $output] \
    [format %.4f $access] [llength [lsort -unique $registers]] $endpoint [format %.4f $slack]]
}
close $report_file

# The same arcs without the derate, so the table can show the factor applied.
unset_timing_derate
set nominal [access_times]

set csv [open $out_dir/sram_read_$mode.csv w]
puts $csv [join {mode macro master clock_pin clock period_ns setup_uncertainty_ns clock_slew_ns worst_output
  access_ns access_derated_ns read_registers worst_register read_slack_ns} ,]
dict for {macro_name row} $rows {
  lassign $row master clock_pin clock period uncertainty slew output access registers endpoint slack
  set access_nominal [format %.4f [lindex [dict get $nominal $macro_name] 0]]
  puts $csv [join [list $mode $macro_name $master $clock_pin $clock [format %.4f $period] \
    [format %.4f $uncertainty] $slew $output $access_nominal $access $registers $endpoint $slack] ,]
}
close $csv

puts "sram_read: $mode written, [llength $macros] macros"
