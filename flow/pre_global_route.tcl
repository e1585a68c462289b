# ----------------------------------------------------------------------------
# pre_global_route.tcl
# Repairs at one thread, and the flow's own antenna diodes, before global
# routing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/one_thread.tcl
source $::env(FLOW_DIR)/antenna_guard.tcl

# diodes beside far-reached SRAM inputs and on long reset nets (antenna_guard.tcl)
set guard_diodes [expr {[bvt_antenna_guard::guard_macro_inputs route]
                        + [bvt_antenna_guard::guard_reset_cone route]}]
if {$guard_diodes > 0} {
  global_connect
  bvt_one_thread detailed_placement
  check_placement
}
