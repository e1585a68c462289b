# ----------------------------------------------------------------------------
# write_constraints.tcl
# Constraints of one mode as the timer read them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_design.tcl]

write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
