# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of bvt with the SRAM macro grids
# ----------------------------------------------------------------------------

# supply connections, VDDARRAY! of the macros on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The vertical TopMetal1 stripes are the block's supply pins. TopMetal2 is
# left to the chip. Metal5 stripes run parallel to the rails and would block
# their via stacks to TopMetal1, so in the core Metal5 carries signals and the
# horizontal Metal5 stripes stand over the macros only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 -spacing 5.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macro supply pins run upright on Metal4, so horizontal Metal5 stripes
# cross them and carry them up to TopMetal1. A 20 um pitch puts two or more
# VDD stripes over both the periphery (VDD!) and the array (VDDARRAY!).
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R0 MX} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
