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
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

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

proc open_stage {stage} {
  global build_dir platform
  read_db $build_dir/$stage.odb
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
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

# The final reports add the scan shift mode. Repair does not see it: with
# shift inputs held from 0 ns against a 2 to 3 ns clock tree, hold padding on
# the link inputs cost functional setup (-0.46 ns on link_clk).
proc read_modes {} {
  global slow_libs fast_libs
  read_func_modes
  set_mode shift
  read_sdc constraints/sovite_txbf_shift.sdc
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_scene slow
}
