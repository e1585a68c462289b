# ----------------------------------------------------------------------------
# pre_global_route.tcl
# Repairs at one thread, and the flow's own antenna diodes, before global
# routing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/one_thread.tcl
source $::env(FLOW_DIR)/antenna_guard.tcl

# The stage ends its global routing with an incremental pass that stops on
# any overflow left (GRT-0116), even with nothing to reroute, so every pass
# but the opening of one takes the overflow that GLOBAL_ROUTE_ARGS allows
# (config.mk).
if {[info commands ::bvt_stock_global_route] eq ""} {
  rename ::global_route ::bvt_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-allow_congestion" in $args} {
      return [::bvt_stock_global_route {*}$args]
    }
    return [::bvt_stock_global_route {*}$args -allow_congestion]
  }
}

# diodes beside far-reached SRAM inputs and on long reset nets (antenna_guard.tcl)
set guard_diodes [expr {[bvt_antenna_guard::guard_macro_inputs route]
                        + [bvt_antenna_guard::guard_reset_cone route]}]
if {$guard_diodes > 0} {
  global_connect
  bvt_one_thread detailed_placement
  check_placement
}
