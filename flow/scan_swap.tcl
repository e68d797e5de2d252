# Scan swap: every flop becomes its scan twin, test enable on scan_en

source flow/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable is the core side of the scan_en pad. repair_design gives it a
# buffer tree after placement.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# The twin has two pins more, so the master cannot be swapped in place: a new
# instance takes the old one's name and nets. Scan data stays open until the
# stitch after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"

save_stage 2_2_scan_swap
