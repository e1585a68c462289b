# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO of the routed base at the second stepping's limits
# ----------------------------------------------------------------------------

# ECO_BASE names the routed database to start from, ECO_SPEF_SLOW and
# ECO_SPEF_FAST the sign-off parasitics extracted from it, ECO_ROUND the
# round (1 from the base, 2 and 3 each from the one before) and ECO_OUTPUT
# the database to write (6_1_fill.odb of a flow variant, beside its .sdc).

set base_database $::env(ECO_BASE)
set round         $::env(ECO_ROUND)
set output        $::env(ECO_OUTPUT)
set reports       $::env(ECO_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner fast $library_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib

read_db $base_database
set block [ord::get_db_block]

# fill goes before the estimate, whose callbacks would see every filler leave
remove_fillers

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# repairs at one thread, so that a rebuild repeats the round
source $::env(BVT_ROOT)/flow/one_thread.tcl

# The nets that the first round leaves over the transition limit are routed
# three to four times their placement length around the macros, so the
# placement estimate of a net that the repair changes hides them. The
# second round estimates such nets at three times the kit's wire RC. That
# hides hold misses at the fast corner in turn, so the third round goes back
# to the kit's RC and mends what is left (run e02).
set scene [sta::find_scene slow]
set kit_resistance  [est::wire_signal_resistance $scene]
set kit_capacitance [est::wire_signal_capacitance $scene]
proc scale_wire_rc {factor} {
  global kit_resistance kit_capacitance
  set_wire_rc -signal \
    -resistance  [expr {$factor * $kit_resistance * 1e-9}] \
    -capacitance [expr {$factor * $kit_capacitance * 1e6}]
}
if {$round == 2} {
  scale_wire_rc 3.0
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(BVT_ROOT)/flow/fastroute.tcl

# The timer sees the sign-off extraction of every untouched net. The
# placement estimate is made first so that the repair re-estimates from
# placement each net that it changes, and the extraction then replaces it
# on all other nets.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The first round times the functional mode, whose hold is that of shift
# mode too (run e01). Case analysis there holds the test-mode trees
# constant, and the repair passes over constant nets, so the later rounds
# leave the test inputs free as the flow does. The port budgets take their
# reference register from the extracted clock tree, so the constraints come
# after the parasitics.
if {$round > 1} {
  set ::env(FLOW_SCAN_FREE) 1
} else {
  unset -nocomplain ::env(FLOW_SCAN_FREE)
}
set ::clock_tree_built 1
# The design's transition limit, as the constraints set it, for the check
# of the routed layout at the end of the last round.
rename set_max_transition bvt_set_max_transition
proc set_max_transition {args} {
  if {[string is double -strict [lindex $args 0]]} {
    set ::design_max_transition [lindex $args 0]
  }
  uplevel 1 [list bvt_set_max_transition {*}$args]
}
# The base's closure stage runs the same repair on its own constraints.
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(BVT_ROOT)/constraints/eco/bvt_func.sdc
}

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------

# Clock tree cells, and the clock gates that drive a clock net. The base's
# closure stage keeps the gates and every input net of theirs as they are,
# since its hold repair stopped on the gates' scan-enable nets (RSZ-3006).
# The ECO revision's 0.8 ns transition limit is missed on the gates' enable
# nets when they are kept (8 pins, ECO of run 13), so the ECO leaves the
# gates free to the repair: the only clock gate cell, sg13g2_slgcp_1, is
# kept from resizing by the dont-use list, its clock pins sit on clock nets
# that the repair passes over, and sign-off's frozen clock tree check sees
# any change to it. Should a repair step stop on a gate all the same, the
# gates are kept again and the step is run once more.
set closure_stage [info exists ::env(ECO_SDC)]

proc is_clock_gate {inst} {
  return [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]
}

set frozen_cells {}
set free_gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      if {!$closure_stage && [is_clock_gate $inst]} {
        if {[lsearch -exact $free_gates $inst] < 0} {
          lappend free_gates $inst
        }
        continue
      }
      $inst setDoNotTouch 1
      lappend frozen_cells $inst
    }
  }
}
utl::info FLW 970 "[llength $frozen_cells] clock tree cells kept as they are,\
  [llength $free_gates] clock gates left free"

# The input nets of kept cells can't take a buffer at the cell, so they are
# kept as they are too.
proc freeze_inputs {cells} {
  global frozen_nets
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
      }
    }
  }
}
set frozen_nets {}
freeze_inputs $frozen_cells

# a repair step, run again with the clock gates kept if it stops on them
proc repair_step {args} {
  global free_gates frozen_cells
  if {![catch {uplevel 1 $args} message]} {
    return
  }
  if {[llength $free_gates] == 0} {
    error $message
  }
  utl::warn FLW 976 "[lindex $args 0] stopped with the clock gates free ($message);\
    the gates and their input nets are kept and the step runs again"
  foreach inst $free_gates {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
  freeze_inputs $free_gates
  set free_gates {}
  uplevel 1 $args
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc report_state {when} {
  global reports
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${when}_electrical.rpt
  report_check_types -max_delay -min_delay -violators > $reports/eco_${when}_timing.rpt
  utl::info FLW 971 "$when: [sta::max_slew_violation_count] pins over transition,\
    [sta::max_capacitance_violation_count] over capacitance,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints missing"
}

report_state before

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
                                                [$inst getOrient]]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# The base's last closure round evens out the clock arrivals of each
# interface's port registers and of each macro read port's capture
# registers first (eco/clock_balance.tcl), from sign-off's extraction of
# the layout it reads, so that the repair below sees the new arrivals. The
# buffers that it adds are kept like the rest of the tree.
set balance_round [expr {$closure_stage && $round == 3}]
if {$balance_round} {
  source $::env(BVT_ROOT)/eco/clock_balance.tcl
  set balance_buffers [bvt_clock_balance::balance $block $reports/eco_clock_balance.rpt closed]
  utl::info FLW 938 "clock balance: [llength $balance_buffers] buffers added"
  lappend frozen_cells {*}$balance_buffers
}

# Transitions first, 20% under the limits, because a net that the repair
# changes is timed from its global route until it is extracted again.
# The third round keeps the kit's wire RC throughout. Its transition repair
# at three times that RC (ECO record e05), run on run 15's second round,
# upsized the input buffer and gate of an input-port path, and sign-off then
# found that path 0.070 ns short of hold at the fast corner although the
# round's own hold repair had met 0.06 ns: the nets that the transition
# repair had estimated at three times the RC evidently kept that estimate
# through the hold repair (ECO record e06).
set last_eco_round [expr {$round == 3 && ![info exists ::env(ECO_SDC)]}]

# In run 16's ECO the third round upsized a scan flip-flop whose output net
# was over the limit, and legalization, with every unchanged cell locked,
# found room for the larger cell only 325 um away; its nets then missed the
# transition, capacitance and clock slew limits at sign-off (ECO record e07).
# No round follows the last one to mend such a move, so the last round
# leaves every flip-flop at its size and buffers its nets instead.
if {$last_eco_round} {
  set_dont_use [get_lib_cells {sg13g2_*df*}]
}
repair_step repair_design -slew_margin 20 -cap_margin 20

# A net that the extraction shows over the limit is re-estimated from
# placement when the repair changes it, and that estimate can show it met
# while it is not (req_addr[29] of run 16's ECO: 240 fF of routed wire, kept
# at 0.84 ns). The last round puts a strong buffer next to the driver of
# each net still over the limit, so that the routed wire hangs on the buffer.
set driver_buffers 0
set reroute_strong_nets 0

# The incremental global router plans a net again only where its pins have
# moved: a net whose wire is destroyed and whose pins stay put is routed
# along its old guides. In run 21's ECO the net routed again so (net10691)
# came back at the same length, 1,936 um (scratch reroutes of its final
# database, record of run 22). A net to be routed afresh is therefore
# released: its wire destroyed and its pins disconnected, so that global
# routing drops its guides; a second incremental global route then plans it
# from its pins again (reconnect_released). Handing its pins to a new net
# and destroying the old one did the same in a scratch session, but in the
# round, whose detailed router has already run, the next legalization
# stopped with a segmentation fault in the router's pin access (run 22).
set released [dict create]
proc release_net {net} {
  global released
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  dict set released [$net getName] [list $net $iterms]
}
proc reconnect_released {} {
  global released
  if {[dict size $released] == 0} {
    return
  }
  global_route -start_incremental
  dict for {name entry} $released {
    lassign $entry net iterms
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  global_route -end_incremental
  set released [dict create]
}
set rerouted_nets {}
set routed_again [dict create]
# the cells that this round adds take the flow variant's name
set guard_tag [file tail [file dirname $output]]
proc buffer_slow_nets {when} {
  global block reports driver_buffers guard_tag
  set report $reports/eco_${when}_slow_nets.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[llength $pins] != $expected} {
    utl::warn FLW 977 "$when: [llength $pins] pins read from the report, $expected over a limit"
  }
  # the nets first, since a buffer moves the driver's pin to a new net
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::warn FLW 978 "$when: pin $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set net [sta::sta_to_db_net $net]
    if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    } elseif {![dict exists $nets [$net getName]]} {
      utl::warn FLW 997 "$when: [$net getName] is kept or not a signal net, left as it is"
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffers {}
  foreach net [dict values $nets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      utl::warn FLW 997 "$when: [$net getName] has no driving cell pin, left as it is"
      continue
    }
    # on the routed layout a net that such a buffer drives is routed again
    # instead, once; if it stays slow, it is buffered like any other
    if {[regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]
        && !($::reroute_strong_nets && [dict exists $::routed_again [$net getName]])} {
      if {$::reroute_strong_nets && [$net getWire] ne "NULL"} {
        release_net $net
        lappend ::rerouted_nets $net
        dict set ::routed_again [$net getName] 1
        utl::info FLW 979 "$when: [$net getName], driven by\
          [[[$driver getInst] getMaster] getName] [$driver getName], routed afresh"
      } else {
        utl::warn FLW 997 "$when: [$net getName] is driven by\
          [[[$driver getInst] getMaster] getName] [$driver getName], left as it is"
      }
      continue
    }
    incr driver_buffers
    set buffer [odb::dbInst_create $block $master ${guard_tag}_driver_buffer_$driver_buffers]
    set input [odb::dbNet_create $block ${guard_tag}_driver_net_$driver_buffers]
    $driver disconnect
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    utl::info FLW 979 "$when: [$net getName] buffered at its driver [$driver getName]"
  }
  return $buffers
}
if {$last_eco_round} {
  buffer_slow_nets first
}

# Setup then hold. The hold margin covers the same estimate. In run 15's ECO
# the third round left no endpoint under 0.02 ns on that estimate, and
# sign-off's extraction of its layout found endpoints up to 0.017 ns short,
# so the last round repairs hold to 0.06 ns.
if {$last_eco_round} {
  set hold_margin 0.06
} else {
  set hold_margin 0.02
}
# The last round repairs setup to 0.1 ns. In run 21's ECO it repaired to
# 0.0 ns, its own estimate then read 0.02 ns on the path from me_valid, and
# sign-off, reading the routed layout, found 0.497 ns missing there; with
# that path's net routed at its length, sign-off's extraction still read
# the path 0.099 ns short in the first attempt at that ECO (record of run
# 21). No round follows the last one.
if {$last_eco_round} {
  set setup_margin 0.1
} else {
  set setup_margin 0.0
}
repair_step repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# The last round keeps 0.05 ns of setup slack through the hold repair: its
# 0.06 ns hold margin left a macro enable path 0.027 ns short of setup at
# sign-off in run 16's ECO (ECO record e07).
if {$last_eco_round} {
  set hold_args [list -hold_margin $hold_margin -setup_margin 0.05]
} else {
  set hold_args [list -hold_margin $hold_margin]
}
repair_step repair_timing -hold {*}$hold_args -skip_buffer_removal

# This pass can stop with RSZ-0074 where the incremental router holds an
# incomplete route of an untouched net. The round then goes on without it,
# and sign-off judges what is left.
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  utl::warn FLW 975 "transition repair after hold repair left out: $message"
}

# That transition repair can resize or buffer a path after its hold repair,
# and no round follows the last one, so it repairs hold once more.
if {$last_eco_round} {
  repair_step repair_timing -hold {*}$hold_args -skip_buffer_removal
  buffer_slow_nets last
}

report_state repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no other cell moves under its wires. Each pass reports the
# largest distance by which legalization moved a cell from where the repair
# put it (FLW 995, and eco_legalization.rpt), new and resized cells alike.
# In every ECO round a resized cell that legalization took more than 20 um
# from its place goes back to its size and place, and the others are
# legalized again around it. A new cell taken that far is reported, and the
# pass returns the new cells so moved. Before, only the last round did
# this, and in run 19 the first two rounds left resized
# flip-flops up to 394 um from their clock leaves, whose nets no round
# repairs: two clock pins came to 184.8 ps against the 150 ps limit
# (u_project.req_addr[7], moved 358.9 um in the second round). The
# closure rounds revert nothing, as before.
set legalization_limit_um 20.0

# The flow's own antenna diodes (flow/antenna_guard.tcl) go on any net that
# the repair has made into an SRAM input or a long reset net, before each
# legalization.
source $::env(BVT_ROOT)/flow/antenna_guard.tcl

proc legalize {pass} {
  global block cells_before closure_stage legalization_limit_um reports round guard_tag
  set dbu [$block getDbUnitsPerMicron]
  set guard_diodes [expr {[bvt_antenna_guard::guard_macro_inputs ${guard_tag}_$pass]
                          + [bvt_antenna_guard::guard_reset_cone ${guard_tag}_$pass]}]
  if {$guard_diodes > 0} {
    global_connect
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set unlocked [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set unlocked [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement

  set limit [expr {$legalization_limit_um * $dbu}]
  if {!$closure_stage} {
    set reverted 0
    dict for {name location} $unlocked {
      set inst [$block findInst $name]
      lassign $location x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $limit || ![dict exists $cells_before $name]} {
        continue
      }
      # its orientation too, or a cell of a flipped row loses its rails
      lassign [dict get $cells_before $name] original master orient
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$original
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      incr reverted
      utl::warn FLW 980 [format "%s moved %.1f um by legalization, back to %s at its place" \
        $name [expr {$distance / double($dbu)}] $master]
    }
    if {$reverted > 0} {
      detailed_placement
    }
  }

  # distances after the pass's last legalization
  set largest 0
  set largest_name "-"
  set far_new {}
  set lines {}
  dict for {name location} $unlocked {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
    if {$distance > $limit} {
      lappend lines [format "%8.1f um  %s" [expr {$distance / double($dbu)}] $name]
      # an antenna diode has no timing to repair, so it is only reported
      if {![dict exists $cells_before $name]
          && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        lappend far_new $name
        utl::warn FLW 981 [format "new cell %s moved %.1f um by legalization" $name \
          [expr {$distance / double($dbu)}]]
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set summary [format "round %d, legalization pass %d: %d cells legalized, largest displacement %.1f um (%s), %d cells over %.0f um, %d of them new cells other than diodes" \
    $round $pass [dict size $unlocked] [expr {$largest / double($dbu)}] $largest_name \
    [llength $lines] $legalization_limit_um [llength $far_new]]
  utl::info FLW 995 $summary
  set stream [open $reports/eco_legalization.rpt a]
  puts $stream [join [concat [list $summary] $lines] \n]
  close $stream
  return $far_new
}

file delete $reports/eco_legalization.rpt
set far_new [legalize 1]

# In the last round no round follows to mend a new cell that legalization
# took more than 20 um from where the repair put it (29 cells, up to 99 um,
# in run 17's revision, ECO record e09). The round then times the design
# again at the legal places, repairs again what they broke, and legalizes
# again, up to two more passes; what is still that far is reported.
if {$last_eco_round} {
  for {set pass 2} {$pass <= 3 && [llength $far_new] > 0} {incr pass} {
    utl::info FLW 996 "[llength $far_new] new cells moved over $legalization_limit_um um:\
      timing and repair again at the legal places"
    if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
      utl::warn FLW 975 "transition repair after legalization left out: $message"
    }
    repair_step repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_step repair_timing -hold {*}$hold_args -skip_buffer_removal
    report_state "legalized_$pass"
    set far_new [legalize $pass]
  }
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

set added   0
set resized 0
set moved   0
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $cells_before $name]} {
    incr added
  } else {
    lassign [dict get $cells_before $name] location master
    if {$location eq [lindex $now 0] && $master eq [lindex $now 1]} {
      continue
    }
    if {$master ne [lindex $now 1]} {
      incr resized
    }
    if {$location ne [lindex $now 0]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# a net that only lost or gained pins, as a removed buffer leaves it
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set placed [dict size $cells_before]
set changed_pct [expr {100.0 * ($added + $moved) / $placed}]
utl::info FLW 972 [format "%d cells added, %d resized, %d moved, %d removed of %d placed, %.2f%% added or moved" \
  $added $resized $moved $removed $placed $changed_pct]
if {$changed_pct > 3.0} {
  utl::error FLW 973 [format "the ECO adds or moves %.2f%% of the cells, over 3%%" $changed_pct]
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "[dict size $touched] nets routed again"

# The repair is over, so the kept cells and nets are released before the
# antenna repair, which adds diodes to signal nets: in run 17 it stopped
# with ODB-0373 on a kept scan-enable net of three clock gates (net15896)
# in the base's first closure round. A diode changes no cell of the clock
# tree and no logic.
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

global_route -end_incremental
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
# ----------------------------------------------------------------------------
# Routed transitions of the last round
# ----------------------------------------------------------------------------

# No round follows the last one of the closure stage or of the ECO, and
# each round times the nets that it changes from their placement until
# they are routed. In run 20 the closure's last round split a branch of
# u_project.req_addr[28], whose eight antenna diodes the repair counts as
# fanout, with a sg13g2_buf_1 whose routed branch sign-off read at
# 1.349 ns, and routed a core reset branch again with one more guard diode
# (1.28 ns): the base missed its 1.2 ns limit on 16 pins. The last round
# therefore extracts its own routed layout with the kit's OpenRCX rules
# (from a copy, in a session of its own: eco/extract.tcl),
# times it, puts a sg13g2_buf_8 at the driver of each net over 88% of the
# design's transition limit or over a capacitance limit, legalizes the new
# buffers alone, routes their nets and times the layout again, up to three
# times. This extraction read run 20's closed base and ECO revision 9 to
# 12% under sign-off's slow corner, which takes the kit's nominal rules'
# capacitance 1.12 times at maximum RC (1.17 ns for 1.28, 1.21 for 1.349,
# 0.70 for 0.781): at 88% of the limit it picks the two nets of the base's
# miss and none of the ECO revision's nets, which all passed. At 80%, run
# 21's first ECO picked 16 nets that sign-off would have passed, and
# buffered one of them twice behind the sg13g2_buf_8 that already drove it,
# on the path from me_valid into the ingress buffer, which then missed
# setup by 0.099 ns. A buffer of drive 8 or more at the driver can't be
# helped by another, so such a net is routed again instead: in run 21's
# ECO the round's routing had taken that net to 405 fF, where the same
# connection routed afresh came to 77 fF (0.504 ns of setup missed on the
# path from me_valid when it was left as it was). Routed again along its
# old guides, it came back at 363 fF, just under 88% of the limit, and
# sign-off found that path 0.497 ns short (run 21); such a net is now
# routed afresh (release_net). A net that stays slow is buffered in the
# next pass, as the first ECO did with two others, which sign-off passed.
set routed_check_fraction 0.88
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc time_routed_layout {when} {
  global reports rcx_rules
  set copy $reports/eco_${when}.odb
  set spef $reports/eco_${when}.spef
  write_db $copy
  set ::env(EXTRACT_DATABASE) $copy
  set ::env(EXTRACT_RULES) $rcx_rules
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit $::env(BVT_ROOT)/eco/extract.tcl \
    >& $reports/eco_${when}_extract.log
  file delete $copy
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc place_new_cells {cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The routed check of the ECO revision's last round also times setup. In
# run 21's ECO, net10691 of the path from me_valid into the ingress buffer
# ran from the left edge of the macro column into the pin channel of
# scatter bank 1: 353 um apart, routed 1,936 um round the far end of the
# macro (363 fF), and sign-off found the path 0.497 ns short. Each net on a
# path under 0.1 ns of setup slack whose global route is over 2.5 times its
# pins' half perimeter and 100 um is routed again, once. The base's
# closure, which met setup at sign-off, keeps its check as it was.
set routed_setup_guard 0.1
proc detoured_setup_nets {when} {
  global block reports routed_setup_guard
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set lines {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $routed_setup_guard] {
    incr ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq ""} {
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
      set name [$net getName]
      if {[dict exists $nets $name] || [dict exists $::routed_again $name]
          || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
          || [llength [$net getBTerms]] > 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] < 2} {
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
                      / double($dbu)}]
      # the global route's length, a guide a layer and stretch
      set length 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
      }
      set length [expr {$length / double($dbu)}]
      if {$length > 2.5 * $span + 100.0} {
        dict set nets $name $net
        lappend lines [format "%8.1f um routed, pins %6.1f um apart, slack %.3f ns  %s" \
                         $length $span [get_property $path_end slack] $name]
      }
    }
  }
  set stream [open $reports/eco_${when}_detoured_nets.rpt w]
  puts $stream "$ends endpoints under $routed_setup_guard ns of setup slack;\
    [dict size $nets] nets on their paths routed round about"
  if {[llength $lines] > 0} {
    puts $stream [join $lines \n]
  }
  close $stream
  return [dict keys $nets]
}

if {$round == 3} {
  if {![info exists ::design_max_transition]} {
    utl::error FLW 998 "the constraints set no transition limit on the design"
  }
  set routed_limit [expr {$routed_check_fraction * $::design_max_transition}]
  for {set pass 1} {1} {incr pass} {
    time_routed_layout routed_$pass
    bvt_set_max_transition $routed_limit [current_design]
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 999 "routed layout, pass $pass: $over pins over $routed_limit ns or a capacitance limit"
    # the clock arrivals that the project's clock check judges, on this
    # extraction; a group beyond the routed check's limits is evened out
    # again
    set clock_over 0
    if {$balance_round} {
      set clock_over [bvt_clock_balance::failing $block $reports/eco_routed_${pass}_clocks.rpt]
      utl::info FLW 939 "routed layout, pass $pass: $clock_over clock groups beyond the routed check's limits"
    }
    set detoured {}
    if {$last_eco_round} {
      set detoured [detoured_setup_nets routed_$pass]
      utl::info FLW 999 "routed layout, pass $pass: [sta::endpoint_violation_count max] setup\
        endpoints missing, [llength $detoured] nets on paths under $routed_setup_guard ns\
        routed round about"
    }
    if {($over == 0 && [llength $detoured] == 0 && $clock_over == 0) || $pass > 3} {
      bvt_set_max_transition $::design_max_transition [current_design]
      break
    }
    global_route -start_incremental
    set reroute_strong_nets 1
    set rerouted_nets {}
    set buffers [buffer_slow_nets routed_$pass]
    set reroute_strong_nets 0
    bvt_set_max_transition $::design_max_transition [current_design]
    if {$clock_over > 0} {
      lappend buffers {*}[bvt_clock_balance::balance $block \
                            $reports/eco_routed_${pass}_clock_balance.rpt routed_$pass]
    }
    foreach name $detoured {
      # buffer_slow_nets may have released it already
      if {[dict exists $released $name]} {
        continue
      }
      set net [$block findNet $name]
      release_net $net
      dict set routed_again $name 1
      lappend rerouted_nets $net
      utl::info FLW 979 "routed_$pass: $name, routed round about on a path\
        under $routed_setup_guard ns of setup slack, routed afresh"
    }
    if {[llength $buffers] == 0 && [llength $rerouted_nets] == 0} {
      global_route -end_incremental
      break
    }
    if {[llength $buffers] > 0} {
      place_new_cells $buffers
      global_connect
      # the clock balance keeps its buffers from the repair; no repair
      # follows here
      foreach buffer $buffers {
        $buffer setDoNotTouch 0
      }
    }
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    reconnect_released
    detailed_route {*}$route_args
    for {set antenna_pass 0} {$antenna_pass < 3 && [check_antennas]} {incr antenna_pass} {
      repair_antennas
      detailed_route {*}$route_args
    }
  }
  report_state routed
}

check_antennas -report_file $reports/eco_antennas.rpt
bvt_antenna_guard::report_reset_repair_diodes

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect

write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
