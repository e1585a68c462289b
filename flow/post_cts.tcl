# ----------------------------------------------------------------------------
# post_cts.tcl
# SRAM read clocks, constraints again and timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set ::emptied_leaves {}

# ----------------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------------

# The clock net of a register in the fan-in of a pin, searched breadth
# first through at most eight levels of gates.
proc launching_clock {iterm} {
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set inst [$candidate getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$inst findITerm GATE] eq "NULL"} {
          return [$clock getNet]
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# The clock gate above a clock net, found upwards through the tree's
# buffers, or an empty string for an ungated net.
proc gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm GATE] ne "NULL"} {
      return $driver
    }
    if {[$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each macro clock pin gets a buffer of its own on the net that feeds the
# leaf buffer of the registers it talks to: the capture flip-flops of a read
# port, the register behind DIN[0] of a write port. Macro and registers then
# sit one buffer below the same tree node, and each pin sees a sharp edge.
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
    set leaf [launching_clock [$macro findITerm ${port}_DIN\[0\]]]
  }
  if {$leaf eq ""} {
    utl::error FLW 951 "no register found for the clock of [$macro getName] port $port"
  }

  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }

  # A macro's clock is never gated in the RTL. Where the registers that it
  # talks to sit behind a clock gate, the pin's buffer hangs on the gate's
  # own clock input instead, one stage beside the gate.
  set gate [gate_above $leaf]
  if {$gate ne ""} {
    set source [[$gate findITerm CLK] getNet]
  } elseif {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    # captures driven straight from a port share its net
    $clock_pin connect $leaf
    continue
  } else {
    set source [[$leaf_driver findITerm A] getNet]
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  } else {
    set buffer_master [$leaf_driver getMaster]
  }

  set name   [string map {\\ {} [ _ ] _ . _} "[$macro getName]_${port}_clock"]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $clock_pin connect $net

  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set height [$buffer_master getHeight]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$macro_box yMax] + round(6.0 * [$block getDbUnitsPerMicron])}]
  } else {
    set y [expr {[$macro_box yMin] - round(6.0 * [$block getDbUnitsPerMicron]) - $height}]
  }
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED

  # captures straight on a clock gate's net stay there
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    continue
  }

  # The capture flip-flops of a read port span 665 um and fell on leaves
  # of different latency. They move, eight at a time in order along the
  # port, onto new leaf buffers on the same parent net as their old leaf,
  # which keeps pin and captures within the 100 ps of the specification.
  set captures {}
  foreach iterm [$macro getITerms] {
    set dout_net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $dout_net eq "NULL"} {
      continue
    }
    foreach load [$dout_net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
        lappend captures [list [[$flop getBBox] xMin] [[$flop getBBox] yMin] [$flop findITerm CLK]]
      }
    }
  }
  set captures [lsort -integer -index 0 $captures]
  set old_leaves {}
  for {set first 0} {$first < [llength $captures]} {incr first 8} {
    set group [lrange $captures $first [expr {$first + 7}]]
    set group_name "${name}_leaf_[expr {$first / 8}]"
    set leaf_buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${group_name}_buffer]
    set leaf_net    [odb::dbNet_create $block $group_name]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$leaf_buffer findITerm X] connect $leaf_net
    set x 0
    set y 0
    foreach member $group {
      lassign $member member_x member_y clock_iterm
      lappend old_leaves [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      incr x $member_x
      incr y $member_y
    }
    $leaf_buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf_buffer setPlacementStatus PLACED
  }

  # A leaf left without loads goes at the end of this step (emptied_leaves)
  lappend ::emptied_leaves {*}[lmap old_leaf $old_leaves {$old_leaf getName}]
}

# no macro clock pin may end up behind a clock gate
foreach entry $::read_clock_pins {
  lassign $entry macro port
  set clock_net [[$macro findITerm ${port}_CLK] getNet]
  if {$clock_net eq "NULL" || [gate_above $clock_net] ne ""} {
    utl::error FLW 956 "[$macro getName] ${port}_CLK is not on an ungated clock net"
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------

# The tree builder leaves a few registers hanging straight on a trunk net,
# hundreds of um from its buffer, and in run 09 two of them saw 185 ps of
# clock transition at the typical corner. Each such register gets a leaf
# buffer of its own beside it, one stage down like its neighbours.
set trunk_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm GATE] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL" || $buffers == 0} {
    continue
  }
  foreach clock_iterm $registers {
    set register [$clock_iterm getInst]
    set name   [string map {\\ {} [ _ ] _ . _ $ _} "[$register getName]_clock"]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    set leaf   [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr trunk_registers
  }
}
utl::info FLW 954 "$trunk_registers registers on trunk nets moved behind leaf buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree of a small gated clock can end on one buffer with sixteen
# leaves, over the kit's fanout limit of 8. Its loads are split by position
# into groups of eight, each behind a copy of the buffer.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  set sorted {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend sorted [list [$box xMin] [$box yMin] $load]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
  set group_count [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
  set group_size [expr {([llength $sorted] + $group_count - 1) / $group_count}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sorted [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set name [string map {\\ {} [ _ ] _ . _} "[$net getName]_split_$group"]
    set buffer [odb::dbInst_create $block [$source getMaster] ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y load
      $load disconnect
      $load connect $branch
      incr x $member_x
      incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 953 "split [$net getName] into $group_count branches of at most $fanout_limit loads"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Macro input branches
# ----------------------------------------------------------------------------

# Hold repair puts its delay cells in front of the loads that miss, and in
# run 09 it strung them on a column address shared by two background banks,
# where their weak last stage slowed both macros. Each macro input on a
# shared net gets a branch buffer of its own, so that delay can only land
# on one macro's branch. The buffers are not set dont_touch, because hold
# repair then stopped with RSZ-3009 on a net that fed only them.
source $::env(FLOW_DIR)/macro_inputs.tcl
set branch_master [[ord::get_db] findMaster sg13g2_buf_2]
set branches 0
foreach net [shared_macro_nets] {
  foreach iterm [macro_input_pins $net] {
    set macro  [$iterm getInst]
    set name   [string map {\\ {} [ _ ] _ . _} "[$macro getName]_[[$iterm getMTerm] getName]_branch"]
    set buffer [odb::dbInst_create $block $branch_master ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm X] connect $branch

    set pin_box   [$iterm getBBox]
    set macro_box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$macro_box yMax] + round(6.0 * [$block getDbUnitsPerMicron])}]
    } else {
      set y [expr {[$macro_box yMin] - round(6.0 * [$block getDbUnitsPerMicron]) - [$branch_master getHeight]}]
    }
    $buffer setLocation [$pin_box xMin] $y
    $buffer setPlacementStatus PLACED
    incr branches
  }
}
utl::info FLW 962 "$branches macro inputs on shared nets moved to branch buffers"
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

# ----------------------------------------------------------------------------
# Macro clock balance
# ----------------------------------------------------------------------------

# A macro pin's buffer drives one pin while each capture leaf drives eight
# flip-flops, so the pin ran up to 105 ps from its captures in run 09. The
# pin buffer takes the size that puts the pin nearest the middle of its
# captures' arrivals at the slow corner.
set pin_buffer_masters {}
foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  lappend pin_buffer_masters [[ord::get_db] findMaster $name]
}

proc clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

foreach entry $::read_clock_pins {
  lassign $entry macro port
  set clock_pin [$macro findITerm ${port}_CLK]
  set pin_buffer ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_buffer [$iterm getInst]
    }
  }
  set captures {}
  foreach iterm [$macro getITerms] {
    set dout_net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $dout_net eq "NULL"} {
      continue
    }
    foreach load [$dout_net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend captures [[$load getInst] findITerm CLK]
      }
    }
  }
  if {$pin_buffer eq "" || [$pin_buffer findITerm A] eq "NULL" || [llength $captures] == 0} {
    continue
  }

  set best_master [$pin_buffer getMaster]
  set best_skew   ""
  foreach master $pin_buffer_masters {
    $pin_buffer swapMaster $master
    set times [lmap capture $captures {clock_arrival $capture}]
    set pin_time [clock_arrival $clock_pin]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {max(abs($high - $pin_time), abs($pin_time - $low))}]
    if {$best_skew eq "" || $skew < $best_skew} {
      set best_skew   $skew
      set best_master $master
      set best_times  [list $pin_time $low $high]
    }
  }
  $pin_buffer swapMaster $best_master
  utl::info FLW 955 [format "%s %s_CLK on %s at %.3f ns, captures %.3f to %.3f ns" \
    [$macro getName] $port [$best_master getName] {*}$best_times]
}

# the resizer's parasitics are rebuilt after the swaps
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# The interpolator's port registers spread over 325 ps in run 13 against
# the 148 ps of the specification, on leaves of the register tree; they move
# to a subtree of their own (port_clocks.tcl). The estimator and fabric
# interfaces met the limit (75 and 76 ps) and keep their leaves.
source $::env(FLOW_DIR)/port_clocks.tcl
build_port_clock_tree interpolator ip_*
global_connect
detailed_placement
estimate_parasitics -placement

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

# ----------------------------------------------------------------------------
# Emptied leaves
# ----------------------------------------------------------------------------

# The leaf buffers that the hooks above left without loads are destroyed
# last. Destroyed through the database before the repair, they left the
# timer of this session holding a pin that was gone, and in run 20
# repair_design stopped on it with signal 11. The leaves are taken in the
# order of their names: a net's handle is its address, and destroying in
# the order of addresses gave later cells other database ids from machine
# to machine (run record r19_machines).
foreach old_leaf_name [lsort -unique $::emptied_leaves] {
  set old_leaf [$block findNet $old_leaf_name]
  if {$old_leaf eq "NULL"} {
    continue
  }
  set remaining 0
  set old_driver ""
  foreach iterm [$old_leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
    } else {
      incr remaining
    }
  }
  if {$remaining == 0 && $old_driver ne "" && [$old_driver findITerm A] ne "NULL"} {
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_leaf
  }
}
