# ----------------------------------------------------------------------------
# post_cts.tcl
# SRAM read clocks, constraints again and timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------------

# Each read port's clock pin gets a buffer of its own on the net that feeds
# the leaf buffer of its capture flip-flops, so macro and captures sit one
# buffer below the same tree node.
foreach entry $::read_clock_pins {
  lassign $entry macro port
  set clock_pin [$macro findITerm ${port}_CLK]

  set leaf ""
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set leaf [[[$load getInst] findITerm CLK] getNet]
        break
      }
    }
    if {$leaf ne ""} {
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 951 "no capture flip-flop found for [$macro getName] port $port"
  }

  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    # captures driven straight from a port or a clock gate share its net
    $clock_pin connect $leaf
    continue
  }

  set name   [string map {\\ {} [ _ ] _ . _} "[$macro getName]_${port}_clock"]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $clock_pin connect $net

  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set height [[$leaf_driver getMaster] getHeight]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$macro_box yMax] + round(6.0 * [$block getDbUnitsPerMicron])}]
  } else {
    set y [expr {[$macro_box yMin] - round(6.0 * [$block getDbUnitsPerMicron]) - $height}]
  }
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BVT_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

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
