# ----------------------------------------------------------------------------
# write_timing.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

# The constraints drive every input from sg13g2_buf_2. On the clock ports
# the model would count that driver into every clocked arc (0.43 ns at the
# slow corner) while the top times its own clock driver, so the clock ports
# are left with an ideal drive here.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in {clk_core clk_fab}} {
      continue
    }
    set port
  }]
  set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
}

source [file join [file dirname [info script]] load_design.tcl]

# the model would otherwise count the source latency in every clock arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bvt_$corner -cell_name bvt $::env(VIEWS_OUTPUT)
