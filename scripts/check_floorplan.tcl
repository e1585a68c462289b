# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed database and flow settings against floorplan targets
# ----------------------------------------------------------------------------

# usage: CHECK_DATABASE=placed.odb CHECK_SETTINGS=flow/config.mk \
#        openroad -no_init -exit scripts/check_floorplan.tcl

# Placed utilization that lands the closed layout in the 53 to 59% band after
# the clock tree, repair, hold buffers and diodes (specification section 10.7)
set utilization_low   50.3
set utilization_high  55.0
set pin_edge_halo     6.0
set back_edge_halo    1.0
set side_halo         5.0
set routing_layer     Metal5
set chain_clocks      {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab}

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

foreach variable {CHECK_DATABASE CHECK_SETTINGS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL  $variable must name an existing file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set stream [open $::env(CHECK_SETTINGS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

if {![dict exists $settings MAX_ROUTING_LAYER]} {
  fail "settings give no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $routing_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $routing_layer"
} else {
  pass "MAX_ROUTING_LAYER is $routing_layer"
}

if {[dict exists $settings MACRO_PLACE_HALO]} {
  set largest [tcl::mathfunc::max {*}[dict get $settings MACRO_PLACE_HALO]]
  if {$largest > $pin_edge_halo} {
    fail "MACRO_PLACE_HALO [dict get $settings MACRO_PLACE_HALO] is wider than the pin-edge keep-out"
  } else {
    pass "MACRO_PLACE_HALO [dict get $settings MACRO_PLACE_HALO]"
  }
} else {
  fail "settings give no MACRO_PLACE_HALO, so the platform's 40 um applies"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization of the core by cells and macros
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
               $utilization $cell_area $macro_area $core_area]
if {$utilization >= $utilization_low && $utilization <= $utilization_high} {
  pass "$summary, placed target $utilization_low to $utilization_high%"
} else {
  fail "$summary is outside the placed target $utilization_low to $utilization_high%"
}

# ----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ----------------------------------------------------------------------------

if {[llength $macros] != 14} {
  fail "[llength $macros] macros, the floorplan has 14"
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

proc covered {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    if {[$box xMin] <= $x_low && [$box yMin] <= $y_low && [$box xMax] >= $x_high && [$box yMax] >= $y_high} {
      return 1
    }
  }
  return 0
}

set keepout_faults 0
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is placed $orient, not R0 or MX"
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }

  set halo [$inst getHalo]
  set back [expr {round($back_edge_halo * $dbu)}]
  set side [expr {round($side_halo * $dbu)}]
  if {$halo eq "NULL" || [$halo xMin] != $side || [$halo yMin] != $back || [$halo xMax] != $side || [$halo yMax] != $back} {
    fail "$name has no $side_halo um side and $back_edge_halo um back halo"
    incr keepout_faults
  }

  # the pin edge is the bottom in R0 and the top in MX
  set box   [$inst getBBox]
  set depth [expr {round($pin_edge_halo * $dbu)}]
  if {$orient eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  if {![covered $blockages {*}$strip]} {
    fail "$name has no $pin_edge_halo um hard blockage along its pin edge"
    incr keepout_faults
  }

  # no cell inside the macro's keep-out
  lassign $strip strip_x_low strip_y_low strip_x_high strip_y_high
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] <= $strip_x_low || [$cell_box xMin] >= $strip_x_high} {
      continue
    }
    if {[$cell_box yMax] > $strip_y_low && [$cell_box yMin] < $strip_y_high} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells stand in the pin-edge keep-out of $name"
    incr keepout_faults
  }
}
if {$keepout_faults == 0} {
  pass "[llength $macros] macros in R0 or MX, $side_halo um side and $back_edge_halo um back halos, $pin_edge_halo um pin-edge keep-outs clear"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# the south group stands between the two macro columns
set column_edges [lsort -unique -integer [lmap inst $macros {[$inst getBBox] xMin}]]
set south_low  [um [tcl::mathfunc::max {*}[lmap inst $macros {
  expr {[[$inst getBBox] xMin] == [lindex $column_edges 0] ? [[$inst getBBox] xMax] : 0}
}]]]
set south_high [um [lindex $column_edges end]]
set south_region [list $south_low $south_high]

set pin_faults 0
set pin_count  0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {[string match me_* $name]} {
    set wanted west
  } elseif {[string match ip_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    incr pin_faults
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not $wanted"
    incr pin_faults
  } elseif {$side eq "south" && ([um [$box xMin]] < [lindex $south_region 0] || [um [$box xMax]] > [lindex $south_region 1])} {
    fail "port $name at x [um [$box xMin]] is outside the south region $south_region"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "$pin_count ports on their sides (me_ west, ip_ east, the rest south under x $south_region)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Walks back from a net through buffers and inverters to a port or a scan
# flip-flop's Q; returns {port name} or {flop inst} or {other text}.
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list other "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [[$inst getMaster] isSequential]} {
      return [list other "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [$input getNet]
  }
  return [list other "no source"]
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {![$master isBlock] && [$master isSequential] && [$inst findITerm GATE] eq "NULL"} {
    incr plain_flops
  }
}

set chain_faults 0
set lengths {}
set chained 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
    incr chain_faults
    continue
  }

  # from the scan output back to the scan input
  set members {}
  set source [scan_source [$output getNet]]
  while {[lindex $source 0] eq "flop"} {
    set inst [lindex $source 1]
    if {[dict get $scan_flops [$inst getName]]} {
      fail "chain $chain meets [$inst getName] twice"
      break
    }
    dict set scan_flops [$inst getName] 1
    set members [linsert $members 0 $inst]
    set source [scan_source [[$inst findITerm SCD] getNet]]
  }
  if {[llength $members] == 0} {
    fail "chain $chain is not yet stitched (scan_out\[$chain\] comes from [lindex $source 1])"
    incr chain_faults
    continue
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    fail "chain $chain starts at [lindex $source 1], not scan_in\[$chain\]"
    incr chain_faults
  }
  lappend lengths [list $clock [llength $members]]
  incr chained [llength $members]

  set position 0
  foreach inst $members {
    incr position
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ne $clock} {
      fail "chain $chain ($clock) holds [$inst getName] clocked from '$domain'"
      incr chain_faults
    }
    if {[regexp {(^|\.)stage1(\$|$)} [$inst getName]]} {
      set next [lindex $members $position]
      set feeds_next 0
      if {$next ne ""} {
        set d_net [[$next findITerm D] getNet]
        set feeds_next [expr {$d_net ne "NULL" && $d_net eq [[$inst findITerm Q] getNet]}]
      }
      if {!$feeds_next} {
        fail "chain $chain leaves synchronizer stage [$inst getName] without its second stage after it"
        incr chain_faults
      }
    }
  }
}

if {$plain_flops > 0} {
  fail "$plain_flops flip-flops have no scan input"
  incr chain_faults
}
set unchained [expr {[dict size $scan_flops] - $chained}]
if {$unchained > 0} {
  fail "$unchained of [dict size $scan_flops] scan flip-flops are on no chain"
  incr chain_faults
}

foreach clock {clk_core clk_fab} {
  set sizes {}
  foreach entry $lengths {
    if {[lindex $entry 0] eq $clock} {
      lappend sizes [lindex $entry 1]
    }
  }
  if {[llength $sizes] > 1 && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 2} {
    fail "$clock chains are not balanced: $sizes"
    incr chain_faults
  }
}
if {$chain_faults == 0} {
  pass "nine scan chains, lengths [lmap entry $lengths {lindex $entry 1}], one domain each, no synchronizer first stage left open"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
