# Worst slack of every endpoint at one mode and corner, sorted into kinds of path

set mode $::env(ENDPOINT_MODE)
set corner $::env(ENDPOINT_CORNER)
set netlist $::env(ENDPOINT_NETLIST)
set spef $::env(ENDPOINT_SPEF)
set out_dir $::env(ENDPOINT_OUT)
set near [expr {[info exists ::env(ENDPOINT_NEAR)] ? $::env(ENDPOINT_NEAR) : 0.2}]
set tag ${mode}_$corner

proc fail {message} {
  puts stderr "endpoint_groups: FAIL $::tag $message"
  exit 1
}

foreach name {netlist spef} {
  if {![file readable [set $name]]} {
    fail "$name [set $name] cannot be read"
  }
}

# kit views, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list \
      $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list \
      $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "corner must be slow or fast"
  }
}
set sdc constraints/sovite_txbf_$mode.sdc
foreach file [concat $libs [list $sdc]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# design
foreach lef [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design sovite_txbf
read_spef $spef
set_cmd_units -time ns -capacitance pF
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc ($message)"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# kinds of path
# The first rule that matches names the kind. Registers behind the SRAM lead
# delay cells are found by their clock net, which the tree stage names
# sram_lead_clock.
proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc behind_lead {pin} {
  set cell [cell_of $pin]
  if {$cell eq ""} {
    return 0
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    return 0
  }
  set net [get_nets -of_objects $clock_pin]
  if {[string match sram_lead_clock* [get_full_name $net]]} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sram_lead_delay* [get_full_name [get_cells -of_objects $driver]]]} {
      return 1
    }
  }
  return 0
}

proc kind_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  set start_ref [expr {$start_cell eq "" ? "" : [get_property $start_cell ref_name]}]
  set end_ref [expr {$end_cell eq "" ? "" : [get_property $end_cell ref_name]}]
  if {[get_property $start is_port] && $start_name eq "trig"} { return trigger }
  if {[get_property $end is_port] && [string match elem_* $end_name]} { return "element outputs" }
  if {[get_property $end is_port] && [string match rb_* $end_name]} { return "readback outputs" }
  if {[get_property $start is_port] && [string match link_* $start_name]} { return "link inputs" }
  if {[get_property $start is_port]} { return "other inputs" }
  if {[get_property $end is_port]} { return "other outputs" }
  if {[string match RM_IHPSG13_* $start_ref]} { return "SRAM reads" }
  if {[string match RM_IHPSG13_* $end_ref]} { return "SRAM access and address" }
  if {$end_ref eq "sg13g2_slgcp_1"} { return "gate enables" }
  if {[get_full_name [get_property $path endpoint_clock_pin]] ne "" && [regexp {/RESET_B$|/SET_B$} $end_name]} {
    return "reset recovery"
  }
  if {[behind_lead $start]} { return "behind lead delay cells" }
  if {[regexp {u_cordic\.} $end_name] || [regexp {u_engine\.(sum_q|delay_q|clamped_q)} $end_name]} {
    return "CORDIC and dot product"
  }
  if {[regexp {u_interp\.} $end_name]} { return "interpolator and shading" }
  if {[regexp {u_seq\.} $end_name]} { return "sequencer" }
  if {[regexp {^u_core\.(gen_bank\[\d+\]\.u_bank|u_elem_table)\.} $end_name]} { return "banks and table" }
  if {[regexp {^u_core\.(u_[a-z_]+)\.} $end_name -> unit]} { return "other $unit" }
  return other
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# every endpoint
# One path per endpoint, worst first. The worst path of each kind is written out
# in full afterwards, by its pin names, because a report drops the path objects
# found before it.
file mkdir $out_dir
set table [open $out_dir/endpoints_$tag.csv w]
puts $table "mode,corner,check,kind,slack_ns,startpoint,endpoint,start_clock,end_clock"
set worst {}
foreach check {setup hold} side {max min} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no $check path"
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set kind [kind_of $path]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $table [format "%s,%s,%s,%s,%.4f,%s,%s,%s,%s" $mode $corner $check $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [clock_name $start_clock] [clock_name $end_clock]]
    if {![dict exists $worst "$check/$kind"]} {
      dict set worst "$check/$kind" [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $table

set report [open $out_dir/worst_paths_$tag.rpt w]
dict for {key pins} $worst {
  lassign [split $key /] check kind
  lassign $pins start end
  puts $report "=== $check, $kind"
  close $report
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 3 \
    >> $out_dir/worst_paths_$tag.rpt
  set report [open $out_dir/worst_paths_$tag.rpt a]
}
close $report
puts "endpoint_groups: $tag done"
