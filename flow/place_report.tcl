# ----------------------------------------------------------------------------
# place_report.tcl
# Timing, transition and utilization summary at placement
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

estimate_parasitics -placement

# setup per clock at the slow corner
foreach clock {clk_core clk_fab} {
  set worst ""
  set total 0.0
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -to [get_clocks $clock]]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $report [format "%-26s %10.3f ns" "setup WNS $clock" $worst]
  puts $report [format "%-26s %10.3f ns" "setup TNS $clock" $total]
}

# hold endpoints within the ECO's extra 20 ps, at either corner
set tight {}
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.020] {
    dict set tight [get_full_name [$end pin]] 1
  }
}
puts $report [format "%-26s %10d" "hold endpoints < 20 ps" [dict size $tight]]

# nets whose transition passes the ECO limit of 0.8 ns; the report prints
# instance names without the escapes that the netlist keeps
set_max_transition 0.8 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violations [sta::redirect_string_end]
set_max_transition 1.2 [current_design]

set slow_nets {}
foreach line [split $violations \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set name [lindex $line 0]
  set slash [string last / $name]
  if {$slash > 0} {
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set name "$instance/[string range $name [expr {$slash + 1}] end]"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 930 "pin $name of the slew report not found"
  }
  dict set slow_nets [get_full_name [$pin net]] 1
}
puts $report [format "%-26s %10d" "nets over 0.8 ns" [dict size $slow_nets]]

# read data capture: each DOUT pin straight into a flip-flop near it
set capture_limit 100.0
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
set far_flops 0
set not_direct 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![[$cell getMaster] isSequential]} {
        incr not_direct
        continue
      }
      set cell_box [$cell getBBox]
      set dx [expr {([$cell_box xMin] + [$cell_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0}]
      set dy [expr {([$cell_box yMin] + [$cell_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
      set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $capture_limit} {
        incr far_flops
      }
    }
  }
}
puts $report [format "%-26s %10.1f um" "DOUT to capture, farthest" $farthest]
puts $report [format "%-26s %10d" "captures beyond 100 um" $far_flops]
puts $report [format "%-26s %10d" "DOUT loads not a flop D" $not_direct]

# utilization of the core by cells and macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts $report [format "%-26s %10.0f um2" "cell area" [expr {$cell_area / $dbu2}]]
puts $report [format "%-26s %10.0f um2" "macro area" [expr {$macro_area / $dbu2}]]
puts $report [format "%-26s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
