# Power grid: core ring, TopMetal mesh, Metal1 rails and the SRAM straps

source flow/common.tcl
open_stage 2_2_scan_swap

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring wires are 10 um wide, so their TopMetal2 sides keep 6 um apart
# (TM2.bR asks 5 um beside a line wider than 5 um). Mesh straps stay at 4 um,
# under that width, so the rule never applies to them. The ring keeps 4 um from
# the pads on every side, where its straps to the pad rails are short.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 \
  -pad_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The macros bring VDD!, VDDARRAY! and VSS! up on upright Metal4. Metal5 straps
# at a 20 um pitch cross each of them, including the 38 um periphery band of
# VDD!, and join the TopMetal1 mesh above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
