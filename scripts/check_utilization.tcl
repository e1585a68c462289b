# ----------------------------------------------------------------------------
# check_utilization.tcl
# Core utilization and hold buffer share
# ----------------------------------------------------------------------------

# usage: [CHECK_DATABASE=build.odb] openroad -no_init -exit scripts/check_utilization.tcl

set utilization_target  56.0
set utilization_band    3.0
set hold_share_limit    10.0

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set results_dir [file join $project_dir build flow results ihp-sg13g2 bvt base]

if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
} else {
  set candidates {}
  foreach stage {6_final 5_route 4_cts} {
    set path [file join $results_dir $stage.odb]
    if {[file exists $path]} {
      lappend candidates [list [file mtime $path] $path]
    }
  }
  if {[llength $candidates] == 0} {
    puts "FAIL  no 6_final, 5_route or 4_cts database in $results_dir"
    exit 1
  }
  set database [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1]
}
if {![file exists $database]} {
  puts "FAIL  database $database does not exist"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Hold repair (repair_timing -hold) names every buffer or delay cell it adds
# hold<N>, and no other step uses that prefix, so the name alone marks them.
# Fill cells are left out of the cell area.
set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set hold_count 0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set hold_share  [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set low  [expr {$utilization_target - $utilization_band}]
set high [expr {$utilization_target + $utilization_band}]

puts "database           $database"
puts [format "cell area          %12.0f um2" $cell_area]
puts [format "macro area         %12.0f um2   %d macros" $macro_area $macros]
puts [format "core area          %12.0f um2" $core_area]
puts [format "hold buffer area   %12.0f um2   %d cells" $hold_area $hold_count]
puts ""

set failures 0
if {$utilization >= $low && $utilization <= $high} {
  puts [format "ok    utilization        %6.2f %%   target %.1f to %.1f %%" $utilization $low $high]
} else {
  puts [format "FAIL  utilization        %6.2f %%   target %.1f to %.1f %%" $utilization $low $high]
  incr failures
}
if {$hold_share < $hold_share_limit} {
  puts [format "ok    hold buffer share  %6.2f %%   target under %.1f %%" $hold_share $hold_share_limit]
} else {
  puts [format "FAIL  hold buffer share  %6.2f %%   target under %.1f %%" $hold_share $hold_share_limit]
  incr failures
}

if {$failures > 0} {
  puts "check_utilization: $failures failures"
  exit 1
}
puts "check_utilization: pass"
