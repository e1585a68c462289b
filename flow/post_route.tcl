# ----------------------------------------------------------------------------
# post_route.tcl
# Repair on extracted wires and incremental routing
# ----------------------------------------------------------------------------

# Routed nets came out longer than the global route estimated, so pins
# still passed 1.2 ns of transition at sign-off and two scan links missed
# hold at the fast corner. The routed wires are extracted, repaired
# against, and only the nets that the repair touched are routed again. A
# second round, tried in run 07, fed the macro address pins' slow edges
# into hold repair and broke setup, so there is one round.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/5_2_route_extracted.spef
write_spef $extracted

# The resizer estimates only the nets that it changes, and without an
# estimate of its own it took them for bare pins (EST-0027). A buffer of
# size 1 then drove 600 um, and sign-off read 1.75 ns at its loads. The
# placement estimate is made first and the extracted wires are read over
# it, so that new and changed nets get the estimate.
estimate_parasitics -placement
read_spef $extracted

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_design -slew_margin 30 -cap_margin 20
repair_timing -hold -hold_margin 0.05
report_worst_slack -max
report_worst_slack -min
source $::env(FLOW_DIR)/macro_inputs.tcl
check_macro_input_delays "routing"

# Unchanged cells are locked while the new and resized ones are
# legalized, so that nothing else moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "the repair touched [dict size $touched] nets, routed again"

global_route -end_incremental
detailed_route {*}$::all_args

# ----------------------------------------------------------------------------
# Antennas of the rerouted nets
# ----------------------------------------------------------------------------

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$::all_args
}
