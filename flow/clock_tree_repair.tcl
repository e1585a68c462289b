# ----------------------------------------------------------------------------
# clock_tree_repair.tcl
# Timing and transition repair after the clock tree
# ----------------------------------------------------------------------------

# The clock tree hooks edit the netlist through the database, and in run 20
# repair_design then stopped with signal 11 in the same session, on a pin
# that the timer still held; the same repair from the saved database in a
# new session ran clean. This file therefore runs first in the hook before
# global routing, in the session that loads the tree step's database.

source $::env(FLOW_DIR)/macro_inputs.tcl
set block [ord::get_db_block]

# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(BVT_SDC_FILE)
estimate_parasitics -placement

# The platform's MATCH_CELL_FOOTPRINT is a setting of the tree step that
# the flow drops in this stage. The repair takes it as the tree step did,
# and the stage's own repairs after global routing keep their setting.
set ::env(MATCH_CELL_FOOTPRINT) 1

# Setup first. Hold repair then follows a transition repair and is followed
# by another, because in run 08 hold repair answered a slow edge at the
# macro address pins with five delay cells, whose own weak output slowed the
# edge further.
repair_timing_helper -setup
repair_design_helper
repair_timing_helper -hold
repair_design_helper

# repair_timing can string long chains of rebuffer cells along one side
# path and still fail on it. Chains of four or more come out, and a second
# pass only resizes and swaps.
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set members [list [$inst getName]]
  set next $inst
  while {[llength $members] < 256} {
    set loads [[[$next findITerm X] getNet] getITerms]
    if {[llength $loads] != 2} {
      break
    }
    set follower ""
    foreach load $loads {
      if {[$load isInputSignal]} {
        set follower [$load getInst]
      }
    }
    if {$follower eq "" || ![string match rebuffer* [$follower getName]]} {
      break
    }
    lappend members [$follower getName]
    set next $follower
  }
  if {[llength $members] >= 4} {
    foreach name $members {
      dict set chain_buffers $name 1
    }
  }
}
set chain_buffers [dict keys $chain_buffers]
if {[llength $chain_buffers] > 0} {
  utl::info FLW 952 "removing [llength $chain_buffers] buffers of rebuffer chains"
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap"
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
check_macro_input_delays "clock tree"

unset ::env(MATCH_CELL_FOOTPRINT)
