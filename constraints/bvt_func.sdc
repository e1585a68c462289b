# ----------------------------------------------------------------------------
# bvt_func.sdc
# Functional mode constraints of bvt
# ----------------------------------------------------------------------------

set mode                      func

set core_period               7.407
set fabric_period             7.500
set core_setup_uncertainty    0.222
set fabric_setup_uncertainty  0.225
set hold_uncertainty          0.040

# port budgets from the interface tables
set estimator_budget          3.0
set interpolator_budget       3.7
set fabric_budget             3.4
set scan_share                0.4

set crossing_bound            7.0
set reset_bound               7.0

# the flow reads a copy of this file from its results folder
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir bvt_common.tcl]]} {
  set constraints_dir [file join $::env(BVT_ROOT) constraints]
}
source [file join $constraints_dir bvt_common.tcl]
