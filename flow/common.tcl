# Views, corners and checkpoints shared by every layout stage

set design sovite_txbf
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/sovite_txbf.v"}]
set func_sdc constraints/sovite_txbf_func.sdc
file mkdir $build_dir/reports

if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

# kit views
# The flow platform's technology, cell and pad LEFs are the ones that sign-off reads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set table_macro RM_IHPSG13_1P_256x48_c2_bm_bist

set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/$bank_macro.lef \
  $kit/sg13g2_sram/lef/$table_macro.lef]

set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${bank_macro}_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${table_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${bank_macro}_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/${table_macro}_fast_1p32V_m55C.lib]

# corners
# Setup is repaired at the slow corner and hold at both, so both are loaded in
# every stage that times the design.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# cells the layout never adds
# Decap cells break the kit's M1.b rule, and the clock gates, scan flops and
# latches come only from the netlist, the scan swap and the stitch.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_decap_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan twins of the flops that synthesis uses
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Nothing may be added on an SRAM's functional pins, hold buffers included, so
# every net on them is kept out of repair. Their hold is met by the clock tree.
proc protect_sram_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN|DOUT)} [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
        incr count
      }
    }
  }
  puts "sram pins: $count functional pins kept out of repair"
}

# The router's own commands stand in hooks, which a stage calls by name where
# they are loaded.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name} {
  if {[llength [info procs $name]]} {
    $name
  }
}

# spare cells and revision cell pairs
# The list gives every spare cell's site and tie nets, and the sites of the
# revision pairs. The pairs' cells and bit nets must stay as listed, or a metal
# fix could no longer reach REVISION; every stage after 2_4_spares compares the
# spares and pairs with the list before it saves.
set spare_list [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : "spares/spares.txt"}]
set chip [expr {[info exists ::env(CHIP)] ? $::env(CHIP) : "sovite_txbf"}]

proc read_spare_list {} {
  global spare_list chip
  set file [open $spare_list]
  set entries {}
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    regsub {#.*} $line {} line
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    set kind [lindex $fields 0]
    switch -- $kind {
      chip - cluster { continue }
      cell - tie - revision {}
      default { error "spares: $spare_list:$number: unknown line kind $kind" }
    }
    if {[lindex $fields 1] ne $chip} continue
    if {$kind eq "revision"} {
      lassign $fields kind - bit name master x y orient connection role
      set pins [list $connection]
    } else {
      lassign $fields kind - cluster name master x y orient
      set pins [lrange $fields 8 end]
      set role spare
    }
    if {![string is double -strict $x] || ![string is double -strict $y] || $orient ni {N FS}} {
      error "spares: $spare_list:$number: bad site in: $line"
    }
    set connections {}
    foreach pin $pins {
      if {![regexp {^([^=]+)=(.+)$} $pin -> pin_name net_name]} {
        error "spares: $spare_list:$number: bad pin $pin"
      }
      dict set connections $pin_name $net_name
    }
    lappend entries [dict create kind $kind name $name master $master x $x y $y orient $orient \
      pins $connections role $role]
  }
  close $file
  if {![llength $entries]} {
    error "spares: $spare_list has no entry for $chip"
  }
  return $entries
}

# Every listed cell must be at its site, fixed, with its master and its listed
# nets; a tie net may hold only listed pins, so no stage may use a spare.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set problems {}
  set listed_pins {}
  set entries [read_spare_list]
  foreach entry $entries {
    dict with entry {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name is gone"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [[$inst getMaster] getName], not $master"
      }
      lassign [$inst getLocation] at_x at_y
      if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu) || [$inst getOrient] ne [string map {N R0 FS MX} $orient]} {
        lappend problems "$name moved to [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}] [$inst getOrient]"
      }
      if {![$inst isFixed]} {
        lappend problems "$name is not fixed"
      }
      dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
          lappend problems "$name/$pin is not on $net_name"
        }
        lappend listed_pins "$name/$pin"
      }
      if {$kind eq "cell"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend problems "$name/[[$iterm getMTerm] getName] is used"
          }
        }
      }
    }
  }
  foreach entry $entries {
    if {[dict get $entry kind] ne "tie"} continue
    set net [$block findNet [lindex [dict values [dict get $entry pins]] 0]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin ni $listed_pins} {
        lappend problems "tie net [$net getName] also reaches $pin"
      }
    }
  }
  foreach entry $entries {
    if {[dict get $entry kind] ne "revision"} continue
    set net [$block findNet [lindex [dict values [dict get $entry pins]] 0]]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict get $entry role] eq "bit" && $loads < 1} {
      lappend problems "revision bit net [$net getName] has no load"
    } elseif {[dict get $entry role] eq "open" && $loads > 0} {
      lappend problems "revision net [$net getName] of an open cell has $loads loads"
    }
  }
  if {[llength $problems]} {
    puts "spares: $stage changed [llength $problems] listed cells or nets"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    error "spares: $stage changed the spare cells or revision pairs"
  }
  puts "spares: $stage keeps all [llength $entries] listed cells at their sites"
}

proc open_stage {stage} {
  global build_dir platform
  read_db $build_dir/$stage.odb
  source $platform/setRC.tcl
  run_hook hook_estimates
}

proc save_stage {stage} {
  global build_dir
  if {$stage ni {2_1_floorplan 2_2_scan_swap 2_3_pdn}} {
    check_spares $stage
  }
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc read_func_sdc {} {
  global func_sdc
  read_sdc $func_sdc
}

# Behind the tree the functional SDC is read again into its own mode, so that
# port budgets count from the tree's real arrival.
proc read_func_modes {} {
  global func_sdc
  set ::clock_tree_built 1
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Repair and the final reports time the other modes as scenes of their own, each
# at both corners: the scan shift mode at its tester timing, and for the reports
# the BIST mode as well.
proc read_modes {modes} {
  global slow_libs fast_libs
  read_func_modes
  foreach mode $modes {
    set_mode $mode
    read_sdc constraints/sovite_txbf_$mode.sdc
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set_scene slow
}

# Extracted parasitics
# Sign-off extracts with the kit's nominal rules and scales their capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, the spread of the kit's other
# rule sets. The flow reads its own extraction the same way, into every scene.
# Extraction reads each port net as open, because its bond pad only touches the
# pad's pin edge to edge and no wire joins them. Those nets lie outside the pads,
# so faults are kept there and only there. Their load is the board's, given in
# the SDC, and sign-off gives them no wire, so they stay out of the SPEF too.
# Extraction once put 1.6 pF on each bond pad, which came from the plates of the
# pad's stacked pin shapes counted against each other. The bond pad's own load,
# 0.143 pF from the kit's extraction rules, is added by the port slack script.
proc read_extraction {name} {
  global build_dir platform
  tee -variable log \
    [list extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules]
  set block [ord::get_db_block]
  foreach {match net_name} [regexp -all -inline {RCX-0570\] Net (\S+) is open} $log] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "extraction: net $net_name is open"
    }
  }
  set inner [lmap net [$block getNets] {expr {[llength [$net getBTerms]] ? [continue] : [$net getName]}}]
  write_spef -nets $inner $build_dir/$name.spef

  set file [open $build_dir/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set file [open $build_dir/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    foreach scene [get_scenes *$corner] {
      read_spef -corner [get_name $scene] $build_dir/$name.$corner.spef
    }
  }
}
