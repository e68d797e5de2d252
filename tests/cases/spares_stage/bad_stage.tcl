# The stage check must stop a stage that moved, resized or used a spare, or lost a
# revision cell. SPARES_CASE names the change made on the spare stage's database.

source flow/common.tcl
read_db $::env(SPARES_STAGE_DB)
set block [ord::get_db_block]
set spare ""
foreach entry [read_spare_list] {
  if {[dict get $entry kind] eq "cell" && [dict get $entry master] eq "sg13g2_nand2_2"} {
    set spare [dict get $entry name]
    break
  }
}
set inst [$block findInst $spare]

switch -- $::env(SPARES_CASE) {
  moved {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 480}] $y
    $inst setPlacementStatus FIRM
  }
  resized {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_1]
    $inst setDoNotTouch 1
  }
  used {
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect [odb::dbNet_create $block spare_test_net]
  }
  lost {
    set pair [$block findInst u_core.u_cfg.u_rev2.u_hi]
    $pair setDoNotTouch 0
    [[$pair findITerm L_HI] getNet] setDoNotTouch 0
    odb::dbInst_destroy $pair
  }
  default {
    error "unknown case $::env(SPARES_CASE)"
  }
}

if {![catch {check_spares $::env(SPARES_CASE)} message]} {
  error "stage check passed a database where a spare was $::env(SPARES_CASE)"
}
puts "stage check fails as it must: $message"
