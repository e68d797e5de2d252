# Hand-off views of the final layout: timing at the pins and the LEF abstract

# One corner a session. With several corners loaded, a view takes the slow
# corner's clock-to-output at the fast corner too, so this script loads only the
# libraries of its own corner and does not source common.tcl, which loads two.
set design sovite_txbf
set build_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set corner $::env(VIEW_CORNER)

if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}

# libraries of each corner
# Cells and pads from the flow platform and SRAMs from the kit, as the layout
# stages read them, with the typical corner added.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner_views {
  slow    {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typical {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
  fast    {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "views: unknown corner $corner, expected one of [dict keys $corner_views]"
}
set names [dict get $corner_views $corner]
set libs [list \
  $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
  $platform/lib/sg13g2_io_[dict get $names io].lib]
foreach macro $macros {
  lappend libs $kit/sg13g2_sram/lib/${macro}_[dict get $names sram].lib
}

define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}

read_db $build_dir/6_final.odb
source $platform/setRC.tcl

# constraints without the board driver
# A driving cell on the clock ports would count into every arc of the model, so
# the functional SDC and the files it sources are copied without set_driving_cell.
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
foreach sdc [glob constraints/*.sdc] {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $sdc_dir/[file tail $sdc] w]
  puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $file
}
read_sdc $sdc_dir/sovite_txbf_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# The final stage writes the slow and fast SPEF, scaled from the nominal
# extraction. The typical corner is the nominal extraction itself, so where the
# final stage left no typical SPEF it is extracted here from the final database,
# with the port nets left out as the final stage does.
set spef $build_dir/6_final.$corner.spef
if {![file exists $spef]} {
  if {$corner ne "typical"} {
    error "views: $spef is missing"
  }
  tee -variable log \
    [list extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules]
  set block [ord::get_db_block]
  foreach {match net_name} [regexp -all -inline {RCX-0570\] Net (\S+) is open} $log] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "views: extraction finds net $net_name open"
    }
  }
  set inner [lmap net [$block getNets] {expr {[llength [$net getBTerms]] ? [continue] : [$net getName]}}]
  write_spef -nets $inner $spef.part
  file rename -force $spef.part $spef
}
read_spef -corner $corner $spef
report_parasitic_annotation

# timing view
file mkdir $view_dir
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib.part
file rename -force $view_dir/${design}_$corner.lib.part $view_dir/${design}_$corner.lib

# LEF abstract, written once with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
