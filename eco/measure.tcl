# ----------------------------------------------------------------------------
# measure.tcl
# ECO work list at one corner and mode
# ----------------------------------------------------------------------------

# Loads a database as flow/views/load_design.tcl does, from the VIEWS_*
# variables, and writes what the revision's limits leave to repair to
# MEASURE_OUTPUT.

source $::env(BVT_ROOT)/flow/views/load_design.tcl
set output $::env(MEASURE_OUTPUT)

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-28s %s" revision $revision]
lappend lines [format "%-28s %s" mode $mode]
lappend lines [format "%-28s %s" corner $corner]
lappend lines [format "%-28s %.4f" setup_wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
lappend lines [format "%-28s %.4f" setup_tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
lappend lines [format "%-28s %d"   setup_endpoints_missing [sta::endpoint_violation_count max]]
lappend lines [format "%-28s %.4f" hold_wns_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
lappend lines [format "%-28s %d"   hold_endpoints_missing [sta::endpoint_violation_count min]]

# hold endpoints by slack
set bins {-1e9 -0.100 -0.050 -0.020 0.000 0.020}
set counts [lrepeat [expr {[llength $bins] - 1}] 0]
set ends [find_timing_paths -path_delay min -slack_max 0.020 -group_path_count 1000000 -endpoint_path_count 1]
set hold_rows {}
foreach end $ends {
  set slack [expr {[$end slack] * 1e9}]
  for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
    if {$slack >= [lindex $bins $bin] && $slack < [lindex $bins $bin+1]} {
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
  }
  if {$slack < 0.020} {
    lappend hold_rows [format "hold %.4f %s" $slack [get_full_name [$end pin]]]
  }
}
foreach label {below_-100ps -100_to_-50ps -50_to_-20ps -20_to_0ps 0_to_20ps} count $counts {
  lappend lines [format "%-28s %d" hold_ends_$label $count]
}

# ----------------------------------------------------------------------------
# Transition and capacitance
# ----------------------------------------------------------------------------

set slew_report $output.slew
report_check_types -max_slew -violators -max_count 1000000 > $slew_report
set pins {}
set nets {}
set slew_rows {}
set stream [open $slew_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict set pins $pin 1
    dict incr nets $net
    lappend slew_rows [format "slew %.3f %.3f %s %s" $slew $limit $pin $net]
  }
}
close $stream
lappend lines [format "%-28s %d" pins_over_transition [dict size $pins]]
lappend lines [format "%-28s %d" nets_over_transition [dict size $nets]]
lappend lines [format "%-28s %d" pins_over_capacitance [sta::max_capacitance_violation_count]]

set stream [open $output w]
puts $stream [join [concat $lines [lsort -real -index 1 $hold_rows] $slew_rows] \n]
close $stream
puts [join $lines \n]
