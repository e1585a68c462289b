# ----------------------------------------------------------------------------
# bvt_shift.sdc
# Scan shift mode constraints of bvt
# ----------------------------------------------------------------------------

set mode                      shift

set core_period               40.0
set fabric_period             40.0
set core_setup_uncertainty    1.2
set fabric_setup_uncertainty  1.2
set hold_uncertainty          0.040

# functional ports keep their budgets, scan ports get 40% of their clock's period
set estimator_budget          3.0
set interpolator_budget       3.7
set fabric_budget             3.4
set scan_share                0.4

set crossing_bound            7.0
set reset_bound               20.0

# the flow reads a copy of this file from its results folder
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir bvt_common.tcl]]} {
  set constraints_dir [file join $::env(BVT_ROOT) constraints]
}
source [file join $constraints_dir bvt_common.tcl]
