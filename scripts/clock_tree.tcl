# Insertion delay, skew, SRAM clock lead, slew and cells of every clock branch, at one mode and corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set out_dir $::env(CLOCK_OUT)
set tag ${mode}_$corner

# Any error ends the session with exit status 1, so make never takes a half
# written table for a result.
proc fail {message} {
  puts "FAIL clock_tree $::tag $message"
  exit 1
}

foreach name {netlist spef} {
  if {![file readable [set $name]]} {
    fail "$name [set $name] cannot be read"
  }
}

# clocks each mode must create
switch $mode {
  func -
  mbist {
    set expected_clocks {core_clk mod_clk rb_gclk link_clk}
  }
  shift {
    set expected_clocks {core_clk}
  }
  default {
    fail "mode must be func, shift or mbist"
  }
}

# kit views
# The same files that sign-off reads: the flow platform's cells, the kit's pad
# ring and SRAMs.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list \
      $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "corner must be slow or fast"
  }
}
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/sovite_txbf_$mode.sdc"}]
foreach file [concat $lefs $libs [list $sdc constraints/sovite_txbf_common.sdc]] {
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

foreach name $expected_clocks {
  if {[get_clocks -quiet $name] eq ""} {
    fail "$sdc creates no clock $name"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set core_port [get_full_name [get_property [get_clocks core_clk] sources]]

# The SDC's 5% derate is taken off, so that arrivals and their spread are the
# tree's own. Sign-off applies it to the paths, not to these figures.
unset_timing_derate

# The clocks on each pin are known only after a full timing update.
with_output_to_variable unused {report_worst_slack -max}

# sinks
# Flip-flops, latches and the clock pins of the macros, the last taken from the
# macros' setup arcs so that a pin the clock misses is still found. The macros'
# Liberty models a register on A_CLK, so they are kept out of the first two.
# The spare flops of the spare list hold their clock pin on a tie net and belong
# to no tree, so they are left out, and each must indeed receive no clock.
set spare_flops {}
if {![info exists ::env(SPARES_LIST)] || ![file readable $::env(SPARES_LIST)]} {
  fail "no readable spare list in SPARES_LIST"
}
set spare_chip [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "sovite_txbf"}]
set spare_file [open $::env(SPARES_LIST)]
foreach line [split [read $spare_file] "\n"] {
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[lindex $fields 0] eq "cell" && [lindex $fields 1] eq $spare_chip && [string match sg13g2_sdf* [lindex $fields 4]]} {
    dict set spare_flops [lindex $fields 3] 1
  }
}
close $spare_file
if {![dict size $spare_flops]} {
  fail "the spare list gives no spare flop for $spare_chip"
}

set flop_pins {}
set latch_pins {}
set spare_count 0
foreach kind {edge_triggered level_sensitive} {
  foreach pin [all_registers -$kind -clock_pins] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $spare_flops $owner]} {
      if {[llength [get_property $pin clocks]]} {
        fail "spare flop $owner receives a clock"
      }
      incr spare_count
      continue
    }
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend [expr {$kind eq "edge_triggered" ? "flop_pins" : "latch_pins"}] $pin
      set sink_kind([get_full_name $pin]) [expr {$kind eq "edge_triggered" ? "flop" : "latch"}]
    }
  }
}
if {[llength $flop_pins] == 0} {
  fail "the netlist has no flip-flop"
}
if {$spare_count != [dict size $spare_flops]} {
  fail "$spare_count of the [dict size $spare_flops] listed spare flops are in the netlist"
}

# Ports of a Liberty cell that arcs of one role end on, each with the port that
# the arc starts from: the clock of a setup check or of a clock-to-output arc.
proc arc_ports {lib_cell role} {
  global ports_by
  set key [list [get_name $lib_cell] $role]
  if {![info exists ports_by($key)]} {
    set ports_by($key) {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq $role} {
        dict set ports_by($key) [get_name [$arc_set to]] [get_name [$arc_set from]]
      }
    }
  }
  return $ports_by($key)
}

proc checked_pins {lib_cell} {
  return [arc_ports $lib_cell setup]
}

proc pin_of {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no pin $port"
}

set macros [get_cells -filter "is_memory"]
if {[llength $macros] == 0} {
  fail "the netlist has no SRAM macro"
}
set macro_pins {}
foreach macro $macros {
  set clock_ports [lsort -unique [dict values [checked_pins [get_property $macro liberty_cell]]]]
  if {$clock_ports eq ""} {
    fail "[get_full_name $macro] has no setup check, so its clock pins cannot be found"
  }
  foreach port $clock_ports {
    set pin [pin_of $macro $port]
    lappend macro_pins $pin
    set macro_of([get_full_name $pin]) [get_full_name $macro]
    set sink_kind([get_full_name $pin]) sram
  }
}

# clock paths
# Each sink is traced back to its clock's port through the cells that carry the
# clock. A clock gate or a multiplexer heads a branch of its own, and its clock
# input is followed on.
proc cell_class {inst} {
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $inst is_buffer]} {
    return [expr {[string match *dly* [get_property $inst ref_name]] ? "delay" : "buffer"}]
  }
  if {[get_property $inst is_inverter]} {
    return inverter
  }
  return other
}

proc trace {pin clock} {
  global trace_of
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "clock pin [get_full_name $pin] is not connected"
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$port ne ""} {
    return [list [get_full_name $port] {}]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    fail "net [get_full_name $net] on the clock path of [get_full_name $pin] has [llength $driver] drivers"
  }
  set key "[get_full_name $driver] [get_name $clock]"
  if {[info exists trace_of($key)]} {
    return $trace_of($key)
  }

  set inst [get_cells -of_objects $driver]
  set class [cell_class $inst]
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $input clocks] ne ""} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] > 1} {
    set carrying {}
    foreach input $inputs {
      if {[lsearch -exact [get_property $input clocks] $clock] >= 0} {
        lappend carrying $input
      }
    }
    set inputs $carrying
  }
  if {[llength $inputs] != 1} {
    fail "cannot follow [get_name $clock] back through [get_full_name $inst] ([llength $inputs] clock inputs)"
  }
  set input [lindex $inputs 0]
  if {$class eq "gate"} {
    set clock [get_property $input clocks]
    if {[llength $clock] != 1} {
      fail "clock gate [get_full_name $inst] receives [llength $clock] clocks"
    }
  }

  lassign [trace $input $clock] root cells
  # Any other cell heads a branch, as the test clock multiplexer does, unless it
  # is fed straight from a port. That one is the clock's pad, which is left out
  # of the cell counts and the depth.
  if {$class eq "other"} {
    set from_port [expr {[get_ports -quiet -of_objects [get_nets -of_objects $input]] ne ""}]
    set class [expr {$from_port && $cells eq "" ? "pad" : "mux"}]
  }
  lappend cells [list $inst $class]
  set trace_of($key) [list $root $cells]
  return $trace_of($key)
}

# branch names
# A gate or multiplexer names its branch after its wrapper
# (u_core.u_clk_rst.u_mod_gate.u_cell gives mod_gate). A register clock gate
# (u_cg_<group>) takes its whole path as well, since the same group name recurs
# in many units and generate loops. The core level, the u_ and gen_ prefixes and
# an instance that repeats its loop's name are dropped, so
# u_core.gen_bank[3].u_bank.u_cg_read.u_cell gives bank3.read.
proc branch_name {inst} {
  set parts [split [get_full_name $inst] ./]
  set wrapper [expr {[llength $parts] > 1 ? [lindex $parts end-1] : [lindex $parts 0]}]
  if {![string match u_cg_* $wrapper]} {
    regsub {^u_} $wrapper {} name
    return $name
  }
  set words {}
  set loop ""
  foreach part [lrange $parts 0 end-2] {
    if {$words eq "" && $part eq "u_core"} {
      continue
    }
    regsub {^(u_|gen_)} $part {} word
    if {$word eq $loop} {
      continue
    }
    set loop ""
    if {[regexp {^(.*)\[(\d+)\]$} $word match base index]} {
      set loop $base
      set word $base$index
    }
    lappend words $word
  }
  regsub {^u_cg_} $wrapper {} group
  return [join [concat $words [list $group]] .]
}

# branches
# A cell belongs to the branch of the nearest gate or multiplexer above it. Above
# the first one, cells on the core clock belong to the register tree, which the
# gates hang on, and cells from another pad to the branch that they lead to. In
# shift mode the scan clock takes in every sink and cell once more.
set sinks [concat $flop_pins $latch_pins $macro_pins]
set branch_cells {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "sink $name receives [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  lassign [trace $pin $clock] root cells

  set first_head -1
  set index 0
  foreach cell $cells {
    if {[lindex $cell 1] in {gate mux} && $first_head < 0} {
      set first_head $index
    }
    incr index
  }
  set kind $sink_kind($name)
  set branch [expr {$kind eq "sram" ? "sram" : "register_tree"}]
  set head $root
  if {$first_head >= 0} {
    set top [branch_name [lindex $cells $first_head 0]]
    set above [expr {$root eq $core_port ? "register_tree" : $top}]
  }

  set inverted 0
  set depth 0
  set delayed 0
  set index 0
  foreach cell $cells {
    lassign $cell inst class
    if {$class in {gate mux}} {
      set branch [branch_name $inst]
      set head [get_full_name $inst]
    }
    dict set branch_cells [expr {$index < $first_head ? $above : $branch}] $inst $class
    if {$mode eq "shift"} {
      dict set branch_cells scan_clock $inst $class
    }
    if {$class ne "pad"} {
      incr depth
    }
    if {$class eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    if {$class eq "delay"} {
      set delayed 1
    }
    incr index
  }
  set members [list $branch]
  set branch_root($branch) $head
  if {$mode eq "shift"} {
    lappend members scan_clock
    set branch_root(scan_clock) $root
  }
  foreach member $members {
    set branch_clock($member) [get_name $clock]
    lappend branch_sinks($member) $name
  }

  # insertion delay of the clock's rising edge at its source
  # Behind an odd number of inverters (the elem_clk divider) that edge arrives
  # as a fall.
  set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
  set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "sink $name has no arrival of [get_name $clock]"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
    fail "sink $name has no slew"
  }
  set sink($name) [dict create arrival [expr {$arrival - $edge}] kind $kind delayed $delayed \
    feeds_sram 0 depth $depth slew $slew branch $branch clock [get_name $clock] inverted $inverted]
}

foreach name $expected_clocks {
  if {[lsearch -exact [array get branch_clock] $name] < 0} {
    fail "clock $name reaches no sink"
  }
}

# clock gates
# Each gate of the netlist, found both by its Liberty flag and by the kit's cell
# name, must head a branch of its own, so that the table can count them.
set gates [lsort -unique [concat [get_cells -filter "is_clock_gate"] \
  [get_cells -filter "ref_name == sg13g2_slgcp_1"]]]
set gate_file [open $out_dir/clock_gates_$tag.csv w]
puts $gate_file "mode,corner,branch,gate,cell,sinks"
foreach gate $gates {
  set name [branch_name $gate]
  if {![info exists branch_sinks($name)]} {
    fail "clock gate [get_full_name $gate] drives no sink"
  }
  if {$branch_root($name) ne [get_full_name $gate]} {
    fail "clock gate [get_full_name $gate] and $branch_root($name) both name the branch $name"
  }
  puts $gate_file [join [list $mode $corner $name [get_full_name $gate] [get_property $gate ref_name] \
    [llength $branch_sinks($name)]] ,]
}
close $gate_file
foreach branch [concat {register_tree sram} [dict keys $branch_cells]] {
  if {![info exists branch_sinks($branch)]} {
    fail "branch $branch has no sinks"
  }
}
set shared 0
dict for {inst class} [dict get $branch_cells sram] {
  if {$class ne "pad" && [dict exists $branch_cells register_tree $inst]} {
    incr shared
  }
}

# parasitics
# Port nets carry no wire, as in sign-off. Every net that a clock cell drives
# must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]} {
  fail "cannot read report_parasitic_annotation: [string range $text 0 200]"
}
foreach line [split $text \n] {
  set unannotated_driver([string trim $line]) 1
}
set missing {}
dict for {branch cells} $branch_cells {
  foreach inst [dict keys $cells] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[info exists unannotated_driver([get_full_name $pin])]} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
set missing [lsort -unique $missing]
if {$missing ne ""} {
  fail "[llength $missing] clock cell outputs have no parasitics, e.g. [lindex $missing 0]"
}

# SRAM clock lead
# For every checked input of a macro, the registers in its fan-in (BIST data
# passes buffers and gates on its way), each against the macro's own clock pin
# for that input. The fan-in is traced through every arc, so that the mbist
# case analysis does not hide the enable registers. Registers behind the
# unchecked inputs (A_BIST_EN) count as SRAM registers as well, because the
# tree's delay cells serve them too.
set lead_file [open $out_dir/clock_lead_$tag.csv w]
puts $lead_file [join {mode corner macro inputs tied registers clock_arrival_ns earliest_register
  register_arrival_ns lead_ns input read_pins read_registers read_clock_arrival_ns earliest_read_register
  read_lead_min_ns latest_read_register read_lead_max_ns} ,]
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set checked [checked_pins [get_property $macro liberty_cell]]
  set lead {}
  set registers {}
  set inputs 0
  set tied 0
  foreach input [get_pins -of_objects $macro -filter "direction == input"] {
    set port [get_property $input lib_pin_name]
    if {[info exists macro_of([get_full_name $input])]} {
      continue
    }
    set starts {}
    set constant 0
    foreach start [get_fanin -to $input -startpoints_only -flat -trace_arcs all] {
      set name [get_full_name $start]
      if {[info exists sink($name)] && [dict get $sink($name) kind] ne "sram"} {
        lappend starts $name
        dict set sink($name) feeds_sram 1
      } elseif {$start eq $input || [get_pins -quiet -of_objects [get_cells -of_objects $start] \
          -filter "direction == input"] eq ""} {
        set constant 1
      } else {
        fail "$macro_name/$port has the startpoint $name, which is no register"
      }
    }
    if {![dict exists $checked $port]} {
      continue
    }
    # Tie cells hold some BIST mask bits, which have no lead to keep.
    if {$starts eq ""} {
      if {!$constant} {
        fail "$macro_name/$port has no register in its fan-in and is not tied"
      }
      incr tied
      continue
    }
    incr inputs
    set clock_arrival [dict get $sink([get_full_name [pin_of $macro [dict get $checked $port]]]) arrival]
    foreach name $starts {
      lappend registers $name
      set register_arrival [dict get $sink($name) arrival]
      set difference [expr {$register_arrival - $clock_arrival}]
      if {$lead eq "" || $difference < [lindex $lead 0]} {
        set lead [list $difference $name $register_arrival $clock_arrival $port]
      }
    }
  }
  if {$lead eq ""} {
    fail "no register drives a checked input of $macro_name"
  }
  lassign $lead difference register register_arrival clock_arrival port

  # read registers
  # Every register whose data input an output of the macro reaches, through
  # buffers or logic, against the macro pin that clocks that output. An output
  # that reaches nothing is left out, but one that reaches anything other than a
  # register data input fails.
  set read_pins 0
  set read_registers {}
  set read_first {}
  set read_last {}
  dict for {output_port clock_port} [arc_ports [get_property $macro liberty_cell] "Reg Clk to Q"] {
    set output [pin_of $macro $output_port]
    set clock_name [get_full_name [pin_of $macro $clock_port]]
    if {![info exists sink($clock_name)]} {
      fail "$clock_name clocks $macro_name/$output_port but is no clock sink"
    }
    set read_clock_arrival [dict get $sink($clock_name) arrival]
    set reached 0
    foreach end [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
      if {$end eq $output} {
        continue
      }
      set end_name [get_full_name $end]
      set inst [get_cells -of_objects $end]
      set end_checks {}
      if {![get_property $inst is_memory] && ![catch {get_property $inst liberty_cell} lib_cell] \
          && $lib_cell ne "" && $lib_cell ne "NULL"} {
        set end_checks [checked_pins $lib_cell]
      }
      set end_port [get_property $end lib_pin_name]
      if {![dict exists $end_checks $end_port]} {
        fail "$macro_name/$output_port reaches $end_name, which is no register data input"
      }
      set name [get_full_name [pin_of $inst [dict get $end_checks $end_port]]]
      if {![info exists sink($name)]} {
        fail "$macro_name/$output_port reaches $end_name, whose clock pin $name is no clock sink"
      }
      set reached 1
      lappend read_registers $name
      set read_lead [expr {[dict get $sink($name) arrival] - $read_clock_arrival}]
      if {$read_first eq "" || $read_lead < [lindex $read_first 0]} {
        set read_first [list $read_lead $name]
      }
      if {$read_last eq "" || $read_lead > [lindex $read_last 0]} {
        set read_last [list $read_lead $name]
      }
    }
    incr read_pins $reached
  }
  if {$read_registers eq ""} {
    fail "$macro_name has no read register, since no output of it reaches a register"
  }

  set lead_of($macro_name) $difference
  puts $lead_file [join [list $mode $corner $macro_name $inputs $tied [llength [lsort -unique $registers]] \
    [format %.4f $clock_arrival] $register [format %.4f $register_arrival] [format %.4f $difference] $port \
    $read_pins [llength [lsort -unique $read_registers]] [format %.4f $read_clock_arrival] \
    [lindex $read_first 1] [format %.4f [lindex $read_first 0]] [lindex $read_last 1] \
    [format %.4f [lindex $read_last 0]]] ,]
}
close $lead_file

# sink list
set sink_file [open $out_dir/clock_sinks_$tag.csv w]
puts $sink_file "mode,corner,branch,clock,kind,sink,arrival_ns,delayed,feeds_sram,depth,slew_ns"
foreach name [lsort [array names sink]] {
  set figures $sink($name)
  puts $sink_file [join [list $mode $corner [dict get $figures branch] [dict get $figures clock] \
    [dict get $figures kind] $name [format %.4f [dict get $figures arrival]] [dict get $figures delayed] \
    [dict get $figures feeds_sram] [dict get $figures depth] [format %.4f [dict get $figures slew]]] ,]
}
close $sink_file

# data paths between branches
# The worst setup and the worst hold path to every endpoint find the branch
# pairs that exchange data, without enumerating every path. Each side of a pair
# is the branch of its register, except that the flops behind the SRAM lead's
# delay cells and the SRAM pins are kept apart as the lead offset. Lockup
# latches, opposite clock edges and the crossings (timed without clock latency)
# are left out.
proc side_of {name} {
  set figures $::sink($name)
  if {[dict get $figures kind] eq "sram"} {
    return sram
  }
  if {[dict get $figures delayed]} {
    return "[dict get $figures branch]+lead"
  }
  return [dict get $figures branch]
}

foreach name [array names sink] {
  set figures $sink($name)
  if {[dict get $figures kind] eq "latch"} {
    continue
  }
  set side [side_of $name]
  set arrival [dict get $figures arrival]
  if {![info exists side_min($side)] || $arrival < $side_min($side)} {
    set side_min($side) $arrival
  }
  if {![info exists side_max($side)] || $arrival > $side_max($side)} {
    set side_max($side) $arrival
  }
}

set register_paths 0
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$path_end is_check] || [$path_end is_latch_check] || [$path_end is_path_delay]} {
    continue
  }
  set path [$path_end path]
  set pins [$path pins]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  set capture_path [$path_end target_clk_path]
  if {$start < 0 || $capture_path eq "NULL"} {
    fail "the path to [get_full_name [$path_end pin]] has no start or capture clock pin"
  }
  # input ports
  if {$start + 1 >= [llength $pins]} {
    continue
  }
  set launch_name [get_full_name [lindex $pins $start+1]]
  set capture_name [get_full_name [$capture_path pin]]
  if {![info exists sink($launch_name)] || ![info exists sink($capture_name)]} {
    continue
  }
  if {"latch" in [list [dict get $sink($launch_name) kind] [dict get $sink($capture_name) kind]]} {
    continue
  }
  if {[dict get $sink($launch_name) inverted] != [dict get $sink($capture_name) inverted]} {
    continue
  }
  incr register_paths
  set launch [side_of $launch_name]
  set capture [side_of $capture_name]
  if {$launch eq $capture} {
    continue
  }

  set difference [expr {[dict get $sink($capture_name) arrival] - [dict get $sink($launch_name) arrival]}]
  set key [list $launch $capture]
  if {![info exists pair_paths($key)]} {
    set pair_paths($key) 0
    set pair_min($key) $difference
    set pair_max($key) $difference
    set pair_worst($key) [list $difference $launch_name $capture_name]
  }
  incr pair_paths($key)
  set pair_min($key) [expr {min($pair_min($key), $difference)}]
  set pair_max($key) [expr {max($pair_max($key), $difference)}]
  if {abs($difference) > abs([lindex $pair_worst($key) 0])} {
    set pair_worst($key) [list $difference $launch_name $capture_name]
  }
}
if {$register_paths == 0} {
  fail "no timing path runs between two registers"
}

set pair_file [open $out_dir/clock_pairs_$tag.csv w]
puts $pair_file [join {mode corner launch capture paths difference_min_ns difference_max_ns worst_launch
  worst_capture bound_min_ns bound_max_ns} ,]
foreach key [lsort [array names pair_paths]] {
  lassign $key launch capture
  puts $pair_file [join [list $mode $corner $launch $capture $pair_paths($key) [format %.4f $pair_min($key)] \
    [format %.4f $pair_max($key)] [lindex $pair_worst($key) 1] [lindex $pair_worst($key) 2] \
    [format %.4f [expr {$side_min($capture) - $side_max($launch)}]] \
    [format %.4f [expr {$side_max($capture) - $side_min($launch)}]]] ,]
}
close $pair_file

# figures of each branch
proc spread {values} {
  if {$values eq ""} {
    return [list - -]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format %.4f $value]}]
}

set csv [open $out_dir/clock_tree_$tag.csv w]
puts $csv [join {mode corner branch clock root registers latches sram_pins insertion_min_ns insertion_max_ns
  register_min_ns register_max_ns register_skew_ns earliest_register latest_register delayed_registers
  delayed_not_feeding_sram delayed_min_ns delayed_max_ns undelayed_skew_ns sram_min_ns sram_max_ns
  sram_lead_min_ns lead_macro sink_slew_ns worst_slew_ns worst_slew_pin buffers inverters delay_cells depth} ,]

foreach branch [lsort [array names branch_sinks]] {
  set all {}
  set registers {}
  set latches 0
  set delayed {}
  set delayed_not_feeding 0
  set undelayed {}
  set srams {}
  set earliest {}
  set latest {}
  set lead {}
  set depth 0
  set sink_slew 0.0
  foreach name $branch_sinks($branch) {
    set figures $sink($name)
    set arrival [dict get $figures arrival]
    lappend all $arrival
    set kind [dict get $figures kind]
    if {$kind eq "sram"} {
      lappend srams $arrival
      set macro $macro_of($name)
      if {$lead eq "" || $lead_of($macro) < [lindex $lead 0]} {
        set lead [list $lead_of($macro) $macro]
      }
    } elseif {$kind eq "latch"} {
      incr latches
    } else {
      lappend registers $arrival
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {[dict get $figures delayed]} {
        lappend delayed $arrival
        if {![dict get $figures feeds_sram]} {
          incr delayed_not_feeding
        }
      } else {
        lappend undelayed $arrival
      }
    }
    set depth [expr {max($depth, [dict get $figures depth])}]
    if {[dict get $figures slew] > $sink_slew} {
      set sink_slew [dict get $figures slew]
      set sink_slew_pin $name
    }
  }
  set slew $sink_slew
  set slew_pin $sink_slew_pin

  # slew at the clock pins of the branch's own cells
  # The pad's input is left out, as its slew is the SDC's board driver.
  set count [dict create buffer 0 inverter 0 delay 0 gate 0 mux 0 pad 0]
  dict for {inst class} [expr {[dict exists $branch_cells $branch] ? [dict get $branch_cells $branch] : {}}] {
    dict incr count $class
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      set carries_clock [expr {$class ne "pad" && [get_property $pin clocks] ne ""}]
      if {$direction eq "output" || ($direction eq "input" && $carries_clock)} {
        set value [get_property $pin slew_max]
        if {![string is double -strict $value]} {
          fail "clock pin [get_full_name $pin] has no slew"
        }
        if {$value > $slew} {
          set slew $value
          set slew_pin [get_full_name $pin]
        }
      }
    }
  }

  lassign [spread $all] insertion_min insertion_max
  lassign [spread $registers] register_min register_max
  lassign [spread $srams] sram_min sram_max
  lassign [spread $undelayed] undelayed_min undelayed_max
  lassign [spread $delayed] delayed_min delayed_max
  set skew [expr {$registers eq "" ? "-" : $register_max - $register_min}]
  set undelayed_skew [expr {$undelayed eq "" ? "-" : $undelayed_max - $undelayed_min}]
  set earliest_name [expr {$earliest eq "" ? "-" : [lindex $earliest 1]}]
  set latest_name [expr {$latest eq "" ? "-" : [lindex $latest 1]}]
  lassign [expr {$lead eq "" ? {- -} : $lead}] lead_value lead_macro
  puts $csv [join [list $mode $corner $branch $branch_clock($branch) $branch_root($branch) \
    [llength $registers] $latches [llength $srams] [figure $insertion_min] [figure $insertion_max] \
    [figure $register_min] [figure $register_max] [figure $skew] $earliest_name $latest_name \
    [llength $delayed] $delayed_not_feeding [figure $delayed_min] [figure $delayed_max] [figure $undelayed_skew] \
    [figure $sram_min] [figure $sram_max] [figure $lead_value] $lead_macro \
    [format %.4f $sink_slew] [format %.4f $slew] $slew_pin \
    [dict get $count buffer] [dict get $count inverter] [dict get $count delay] $depth] ,]
}
close $csv

puts "clock_tree: $tag written, [array size branch_sinks] branches, [llength $gates] clock gates,\
  [llength $sinks] sinks, [llength $macros] macros, $shared cells shared by the register tree and the SRAM\
  branch, [array size pair_paths] branch pairs on $register_paths register paths"
