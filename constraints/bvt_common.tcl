# ----------------------------------------------------------------------------
# bvt_common.tcl
# Clocks, ports and exceptions shared by both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name clk_fab  -period $fabric_period [get_ports clk_fab]

set_clock_uncertainty -setup $core_setup_uncertainty   [get_clocks clk_core]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold  $hold_uncertainty         [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The implementation flow sets FLOW_SCAN_FREE and leaves both test inputs
# free, so that one run repairs hold on the scan links as well as on the
# functional paths. Their input delays are set with the port budgets below.
set test_inputs_free [info exists ::env(FLOW_SCAN_FREE)]
if {!$test_inputs_free} {
  if {$mode eq "func"} {
    # functional mode, reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    # functional mode, scan multiplexers select D
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # shift mode, resets bypass their synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # shift mode, chains shift and clock gates are open
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fab]

# estimator
set estimator_inputs  [get_ports {me_valid me_data[*]}]
set estimator_outputs [get_ports me_ready]
set_input_delay  {*}$core_reference -max $estimator_budget $estimator_inputs
set_input_delay  {*}$core_reference -min 0.0               $estimator_inputs
set_output_delay {*}$core_reference -max $estimator_budget $estimator_outputs
set_output_delay {*}$core_reference -min 0.0               $estimator_outputs

# interpolator
set interpolator_inputs  [get_ports {ip_req_valid ip_req_x[*] ip_req_y[*]}]
set interpolator_outputs [get_ports {ip_rsp_valid ip_rsp_vector[*] ip_rsp_error[*] ip_rsp_confidence[*]}]
set_input_delay  {*}$core_reference -max $interpolator_budget $interpolator_inputs
set_input_delay  {*}$core_reference -min 0.0                  $interpolator_inputs
set_output_delay {*}$core_reference -max $interpolator_budget $interpolator_outputs
set_output_delay {*}$core_reference -min 0.0                  $interpolator_outputs

# memory fabric
set fabric_inputs  [get_ports {fab_rd_valid fab_rd_last fab_rd_data[*] fab_wr_ready}]
set fabric_outputs [get_ports {fab_rd_ready fab_wr_valid fab_wr_last fab_wr_data[*]}]
set_input_delay  {*}$fabric_reference -max $fabric_budget $fabric_inputs
set_input_delay  {*}$fabric_reference -min 0.0            $fabric_inputs
set_output_delay {*}$fabric_reference -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_reference -min 0.0            $fabric_outputs

# scan chains 0 to 7 in clk_core, chain 8 in clk_fab
set core_scan_budget    [expr {$scan_share * $core_period}]
set fabric_scan_budget  [expr {$scan_share * $fabric_period}]
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_inputs  [get_ports {scan_in[8]}]
set fabric_scan_outputs [get_ports {scan_out[8]}]
set_input_delay  {*}$core_reference   -max $core_scan_budget   $core_scan_inputs
set_input_delay  {*}$core_reference   -min 0.0                 $core_scan_inputs
set_output_delay {*}$core_reference   -max $core_scan_budget   $core_scan_outputs
set_output_delay {*}$core_reference   -min 0.0                 $core_scan_outputs
set_input_delay  {*}$fabric_reference -max $fabric_scan_budget $fabric_scan_inputs
set_input_delay  {*}$fabric_reference -min 0.0                 $fabric_scan_inputs
set_output_delay {*}$fabric_reference -max $fabric_scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric_reference -min 0.0                 $fabric_scan_outputs

# Test inputs, timed in the flow only. They are static in functional
# operation and change only between shift and capture, so the flow gives
# their fanout trees the whole period.
if {$test_inputs_free} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_reference   0.0 $test_inputs
  set_input_delay {*}$fabric_reference 0.0 $test_inputs -add_delay
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_core_n and rst_fab_n are asserted asynchronously and released through a
# two-flop reset synchronizer of their own clock (from the pin in shift mode,
# where they are held inactive). The release has no fixed phase to either
# clock, so the path is bounded to keep the assertion within one period of
# every register and released from hold, which the synchronizer absorbs.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk_core to clk_fab: egress FIFO words into the fabric read multiplexer, the
# egress write pointer, the prefetch read pointer and the crossing reset
# flags. A FIFO word is read only after the Gray pointer that announces it has
# passed the two-flop synchronizer, so the path from the word to the reading
# register is not sensitized while the word changes ("Timing Analysis: Delay
# Analysis Models and False Paths", section Static Sensitization). Pointers
# and flags enter a synchronizer, which takes any arrival. Hold is released,
# and the bound of one period keeps a pointer's bits within one code step.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# clk_fab to clk_core: the prefetch write pointer, the egress read pointer,
# the crossing reset flags and the fabric reset seen by the core. Each enters
# a two-flop synchronizer, and the prefetch words cross inside the macro,
# which is read only after the write pointer that announces the word has
# passed the synchronizer ("Timing Analysis: Delay Analysis Models and False
# Paths", section Static Sensitization). Hold is released, and the bound of
# one period keeps a Gray pointer's bits within one code step.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
