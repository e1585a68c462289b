# ----------------------------------------------------------------------------
# bvt_limits.tcl
# Hold and transition limits of the second stepping
# ----------------------------------------------------------------------------

# The second stepping's fast-corner models ask for 60 ps of hold
# uncertainty and a 0.8 ns transition limit. Both replace the values that
# the base constraints set, in either mode.
set_clock_uncertainty -hold 0.060 [get_clocks {clk_core clk_fab}]
set_max_transition 0.8 [current_design]
