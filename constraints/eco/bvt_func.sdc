# ----------------------------------------------------------------------------
# bvt_func.sdc
# Functional mode constraints of the ECO revision
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. bvt_func.sdc]
source [file join [file dirname [info script]] bvt_limits.tcl]
