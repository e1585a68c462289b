# ----------------------------------------------------------------------------
# pdn_check.tcl
# Supply connection check after the power grid
# ----------------------------------------------------------------------------

# Every supply pin, the macro pins included, must reach the grid. Only fixed
# instances are judged, because the standard cells are not placed yet.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
