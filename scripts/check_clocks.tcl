# ----------------------------------------------------------------------------
# check_clocks.tcl
# Clock insertion delay and skew after the tree
# ----------------------------------------------------------------------------

# usage: [CHECK_DATABASE=build.odb] openroad -no_init -exit scripts/check_clocks.tcl

set port_skew_share   0.02
set macro_skew_limit  0.100
set interfaces        {estimator me_* interpolator ip_* fabric fab_*}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set results_dir [file join $project_dir build flow results ihp-sg13g2 bvt base]
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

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

# ----------------------------------------------------------------------------
# Slow corner with propagated clocks
# ----------------------------------------------------------------------------

read_liberty $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

# routed databases are extracted, earlier ones estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted with the platform rules"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the flow leaves the test inputs free, sign-off holds them in func mode
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/bvt_func.sdc

set block [ord::get_db_block]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_of {pin} {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [join [lsort -unique $names] ","]
}

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------

set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && [$inst findITerm GATE] eq "NULL"} {
    dict set register_clock_pin [$inst getName] $pin
  }
}

set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory || is_macro" *] -filter "lib_pin_name =~ ?_CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set macro_clock_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] $pin
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

source [file join $project_dir flow port_registers.tcl]

set port_registers {}
foreach {interface pattern} $interfaces {
  dict set port_registers $interface [interface_registers $block $pattern]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0

proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

puts "database     $database"
puts "libraries    slow corner, 1.08 V 125 C"
puts "parasitics   $parasitics"
puts "arrival      late rising edge at the clock pin, ns"
puts ""

# insertion delay of every register
set by_clock {}
dict for {name pin} $register_clock_pin {
  dict lappend by_clock [clock_of $pin] [arrival $pin]
}
puts [format "%-14s %8s %8s %8s %8s" clock registers min mean max]
foreach clock [lsort [dict keys $by_clock]] {
  set times [dict get $by_clock $clock]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-14s %8d %8.3f %8.3f %8.3f" $clock [llength $times] \
          [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts ""

# skew among the port registers of one interface
puts [format "      %-14s %-9s %9s %8s %8s %8s %8s" interface clock registers min max skew limit]
foreach {interface pattern} $interfaces {
  set names [dict get $port_registers $interface]
  if {[llength $names] == 0} {
    verdict 0 [format "%-14s no port registers found" $interface]
    continue
  }
  set times {}
  set clocks {}
  foreach name $names {
    set pin [dict get $register_clock_pin $name]
    lappend times [arrival $pin]
    lappend clocks [clock_of $pin]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    verdict 0 [format "%-14s port registers on clocks %s" $interface $clocks]
    continue
  }
  set period [get_property [get_clocks $clocks] period]
  set limit  [expr {$port_skew_share * $period}]
  set low    [tcl::mathfunc::min {*}$times]
  set high   [tcl::mathfunc::max {*}$times]
  verdict [expr {$high - $low <= $limit}] [format "%-14s %-9s %9d %8.3f %8.3f %8.3f %8.3f" \
    $interface $clocks [llength $names] $low $high [expr {$high - $low}] $limit]
}
puts ""

# each macro's read clock pin against its capture flip-flops
set capture {}
dict for {name pin} $register_clock_pin {
  if {[regexp {^(.*\.u_sram)\.rdata_([ab])} $name -> wrapper port]} {
    dict lappend capture [list $wrapper.u_macro [string toupper $port]] $name
  }
}
puts [format "      %-50s %-6s %-9s %8s %8s %8s %8s %8s" macro pin clock arrival "flop min" "flop max" skew limit]
foreach macro [lsort [dict keys $macro_clock_pins]] {
  set shown [string map {\\ {}} $macro]
  foreach port {A B} {
    set pin   [dict get $macro_clock_pins $macro ${port}_CLK]
    set clock [clock_of $pin]
    set time  [arrival $pin]
    if {$clock eq ""} {
      verdict 0 [format "%-50s %-6s no clock reaches the pin" $shown ${port}_CLK]
      continue
    }
    if {![dict exists $capture [list $macro $port]]} {
      puts [format "      %-50s %-6s %-9s %8.3f" $shown ${port}_CLK $clock $time]
      continue
    }
    set times [lmap name [dict get $capture [list $macro $port]] {arrival [dict get $register_clock_pin $name]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {max(abs($high - $time), abs($time - $low))}]
    verdict [expr {$skew < $macro_skew_limit}] [format "%-50s %-6s %-9s %8.3f %8.3f %8.3f %8.3f %8.3f" \
      $shown ${port}_CLK $clock $time $low $high $skew $macro_skew_limit]
  }
}
puts ""

if {$failures > 0} {
  puts "check_clocks: $failures failures"
  exit 1
}
puts "check_clocks: pass"
