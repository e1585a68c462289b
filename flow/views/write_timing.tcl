# ----------------------------------------------------------------------------
# write_timing.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

# The constraints drive every input from sg13g2_buf_2. The model would
# count that driver into every arc (0.43 ns on the clock ports at the slow
# corner) while the top times its own drivers, so the model is written as if
# the constraints set no driving cell.
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] load_design.tcl]

# the model would otherwise count the source latency in every clock arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bvt_$corner -cell_name bvt $::env(VIEWS_OUTPUT)
