# Worst slack of each port group at one corner and mode, board loads alone and with the bond pad

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set pad_cap_nominal $::env(PAD_CAP_PF)
set pad_cell_cap_nominal $::env(PAD_CELL_CAP_PF)
set load $::env(TIMING_LOAD)
set out_dir $::env(TIMING_OUT)
set tag ${mode}_${corner}_$load

# Any error ends the session with exit status 1, so make never takes a half
# written table for a result.
proc fail {message} {
  puts stderr "port_slack: FAIL $::tag $message"
  exit 1
}

foreach name {netlist spef} {
  if {![file readable [set $name]]} {
    fail "$name [set $name] cannot be read"
  }
}
foreach value [list $pad_cap_nominal $pad_cell_cap_nominal] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "pad capacitance '$value' is not a positive number"
  }
}

# kit views
# The same files that sign-off reads: the flow platform's cells, the kit's pad
# ring and SRAMs.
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
  typ {
    set libs [list \
      $platform/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]
  }
  fast {
    set libs [list \
      $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "corner must be slow, typ or fast"
  }
}
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/sovite_txbf_$mode.sdc"}]
foreach file [concat $libs [list $sdc constraints/sovite_txbf_common.sdc]] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# design
# The netlist is linked against the abstracts, so the bond pads, which have no
# Liberty, stay in it as cells without arcs.
set lefs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design sovite_txbf

# The SPEF states its capacitance unit with the corner's scale in it (1.12 pF
# at the slow corner), and the bond pad is scaled the same way.
set file [open $spef]
set head [read $file 4096]
close $file
if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+PF} $head match spef_scale]} {
  fail "no *C_UNIT line in pF at the head of $spef"
}
set pad_cap [expr {$pad_cap_nominal * $spef_scale}]
set pad_cell_cap [expr {$pad_cell_cap_nominal * $spef_scale}]
read_spef $spef

set_cmd_units -time ns -capacitance pF
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# bond pad on every signal pad
# Each port keeps its board load from the SDC and gets the bond pad's own
# capacitance on top, so an input pad's board driver sees it as well. The case
# padcell adds the metal of the output pad cell's pad net too, in case its Liberty
# leaves it out; the input pad's pin capacitance is taken to hold its own. The
# loads are set before the first timing update because a later change does not
# move the latency of a generated clock on a port.
switch $load {
  board {
    set extra_in 0.0
    set extra_out 0.0
  }
  pad {
    set extra_in $pad_cap
    set extra_out $pad_cap
  }
  padcell {
    set extra_in $pad_cap
    set extra_out [expr {$pad_cap + $pad_cell_cap}]
  }
  default {
    fail "load case must be board, pad or padcell"
  }
}
foreach {ports extra} [list [all_inputs] $extra_in [all_outputs] $extra_out] {
  if {$extra == 0.0} {
    continue
  }
  foreach port $ports {
    set board [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    set_load -pin_load [expr {$board + $extra}] $port
  }
}

# parasitics
# Port nets carry no wire, as in sign-off. Every other driven net must be annotated.
# An output that drives no load, such as a spare cell's open output or the unused
# cell of a revision pair, has no wire to annotate and is not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text match listed]} {
  fail "cannot read report_parasitic_annotation: [string range $text 0 200]"
}
set unannotated 0
set in_list 0
foreach line [split $text "\n"] {
  if {[string match "Found * unannotated drivers*" $line]} {
    set in_list 1
    continue
  }
  if {!$in_list || ![string match " *" $line]} {
    set in_list 0
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [get_ports -quiet [get_full_name $net]] ne ""} {
    incr unannotated
  }
}
set port_count [llength [concat [all_inputs] [all_outputs]]]
if {$unannotated > $port_count} {
  fail "$unannotated drivers without parasitics, more than the $port_count ports"
}

# port groups
# Scan chain i enters on link_data[i] and leaves on elem_out[i]. The forwarded
# clocks are generated clocks on their ports in func and mbist, with no budget of
# their own, so there their arrival at the port is reported instead of a slack.
set groups {
  link     input  {link_data[*] link_valid}                   {func shift mbist}
  trig     input  {trig}                                       {func shift mbist}
  elem_out output {elem_out[*]}                                {func shift mbist}
  elem_clk output {elem_clk}                                   {shift}
  rb_data  output {rb_data[*]}                                 {func shift mbist}
  rb_clk   output {rb_clk}                                     {shift}
  scan_in  input  {link_data[*]}                               {shift}
  scan_out output {elem_out[0] elem_out[1] elem_out[2] elem_out[3]
                   elem_out[4] elem_out[5] elem_out[6] elem_out[7]} {shift}
  scan_en  input  {scan_en}                                    {shift}
  rst_n    input  {rst_n}                                      {shift}
}
set clock_ports {
  elem_clk elem_out {func mbist}
  rb_clk   rb_data  {func mbist}
}

proc group_ends {direction ports delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  find_timing_paths $side [get_ports $ports] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1
}

set csv [open $out_dir/port_slack_$tag.csv w]
puts $csv "mode,corner,load,check,group,slack_ns,endpoints,startpoint,endpoint"
set report [open $out_dir/port_paths_$tag.rpt w]

foreach {group direction ports modes} $groups {
  if {$mode ni $modes} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set ends [group_ends $direction $ports $delay]
    if {[llength $ends] == 0} {
      fail "group $group reads no $check endpoint"
    }
    set worst {}
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq {} || $slack < [$worst slack]} {
        set worst $end
      }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set finish [get_full_name [get_property $worst endpoint]]
    set slack [expr {[$worst slack] * 1e9}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "group $group has no finite $check slack"
    }
    puts $csv [join [list $mode $corner $load $check $group [format %.4f $slack] \
      [llength $ends] $start $finish] ,]

    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text [list report_checks $side [get_ports $ports] -path_delay $delay \
      -format full_clock_expanded -fields {cap slew fanout} -digits 4]
    if {![string match "Startpoint:*" [string trimleft $text]]} {
      fail "report of group $group ($check) is not a path: [string range $text 0 200]"
    }
    puts $report "==== $mode $corner $load $check $group: worst of [llength $ends] endpoints"
    puts $report $text
  }
}

# forwarded clocks in func and mbist
foreach {group data modes} $clock_ports {
  if {$mode ni $modes} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set ends [group_ends output "$data\[*\]" $delay]
    if {[llength $ends] == 0} {
      fail "group $data reads no $check endpoint for the $group arrival"
    }
    set arrival [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
    puts $csv [join [list $mode $corner $load $check $group [format %.4f $arrival] \
      1 $group "arrival at $group"] ,]
  }
}

close $csv
close $report
puts "port_slack: $tag written, $unannotated port drivers without parasitics, bond pad [format %.4f $pad_cap] pF and pad cell [format %.4f $pad_cell_cap] pF after the SPEF scale $spef_scale"
