# ----------------------------------------------------------------------------
# bvt_shift.sdc
# Scan shift mode constraints of the ECO revision
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. bvt_shift.sdc]
source [file join [file dirname [info script]] bvt_limits.tcl]
