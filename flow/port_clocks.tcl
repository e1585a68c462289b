# ----------------------------------------------------------------------------
# port_clocks.tcl
# A clock subtree of its own for the port registers of one interface
# ----------------------------------------------------------------------------

# The port registers of one interface must lie within 2% of the period of
# each other in clock arrival (specification, section 10.4). The tree builder
# ends the interpolator's 121 port registers on 22 leaves of its register
# tree, whose arrivals differed by 154 ps after the tree and by 325 ps after
# routing (run 13). Here they move onto a subtree of their own: leaf buffers
# of at most eight registers each, grouped by position, under one or more
# branch buffers, under one root buffer. Every register then sits the same
# number of stages below one tree node, and what is left between them is
# the wire of the leaf and branch nets. The root hangs on the ancestor net
# of the old leaves whose arrival puts the registers' mean nearest to their
# old median, so that the interface keeps its place against the rest of the
# tree, and the branch and leaf buffers are sized to even out their nets.

source [file join [file dirname [info script]] port_registers.tcl]

# the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Points {x y payload} split in halves across their longer side until each
# part holds at most limit points.
proc split_by_position {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # as many parts on each side as the points need, and parts of near equal size
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  set half [expr {int(round(double($count) * (($parts + 1) / 2) / $parts))}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_position [lrange $sorted $half end] $limit]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# the middle of the points' bounding box, where a net to all of them is
# shortest to its farthest point
proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc place_buffer {buffer location} {
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# the register clock pins below a clock buffer
proc registers_below {buffer} {
  set found {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[registers_below $inst]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc arrival_stats {iterms} {
  set times [lmap iterm $iterms {pin_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sorted [lsort -real $times]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [list [lindex $sorted 0] $median $mean [lindex $sorted end]]
}

# Builds the subtree for the registers behind the ports that match pattern
# and returns the spread of their arrivals after it.
proc build_port_clock_tree {name pattern} {
  set block [ord::get_db_block]
  set fanout_limit 8
  # A branch net that spans both of the interpolator's register groups
  # slowed its far leaves' input edge by 125 ps at the tree (trial on the
  # tree of run 14), so a branch drives at most four leaves.
  set branch_limit 4

  set clock_iterms {}
  foreach register [interface_registers $block $pattern] {
    set inst [$block findInst $register]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      utl::error FLW 980 "port register $register of $name has no clock net"
    }
    lappend clock_iterms $clock_iterm
  }
  if {[llength $clock_iterms] == 0} {
    utl::error FLW 981 "no port registers found for $name ($pattern)"
  }
  lassign [arrival_stats $clock_iterms] low median mean high
  utl::info FLW 982 [format "%s: %d port registers at %.3f to %.3f ns, median %.3f, before the subtree" \
    $name [llength $clock_iterms] $low $high $median]

  # the ancestors of the leaf that clocks the median register, nearest first
  set median_iterm ""
  foreach iterm $clock_iterms {
    if {$median_iterm eq "" || abs([pin_arrival $iterm] - $median) < abs([pin_arrival $median_iterm] - $median)} {
      set median_iterm $iterm
    }
  }
  set ancestors {}
  set net [$median_iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm GATE] ne "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend ancestors $net
  }
  if {[llength $ancestors] < 2} {
    utl::error FLW 983 "$name: the leaf of [[$median_iterm getInst] getName] has no ancestor nets"
  }

  set leaf_master [[net_driver [$median_iterm getNet]] getMaster]
  set branch_master [[net_driver [lindex $ancestors 0]] getMaster]
  set tag [string map {* {} ? {}} $pattern]

  # leaves of at most eight registers, grouped by position
  set points {}
  foreach iterm $clock_iterms {
    lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  # the old leaves in the order of their names, not of their handles, which
  # are addresses (run record r19_machines)
  set old_leaves [lmap leaf_name [lsort -unique [lmap iterm $clock_iterms {[$iterm getNet] getName}]] \
                    {[ord::get_db_block] findNet $leaf_name}]
  set leaf_points {}
  set index 0
  foreach group [split_by_position $points $fanout_limit] {
    set leaf_name "${tag}port_clock_leaf_$index"
    set buffer [odb::dbInst_create $block $leaf_master ${leaf_name}_buffer]
    set leaf_net [odb::dbNet_create $block $leaf_name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set location [centroid $group]
    place_buffer $buffer $location
    lappend leaf_points [list {*}$location $buffer]
    incr index
  }

  # branches of at most eight leaves, under one root
  set root_name "${tag}port_clock_root"
  set root [odb::dbInst_create $block $branch_master ${root_name}_buffer]
  set root_net [odb::dbNet_create $block $root_name]
  $root_net setSigType CLOCK
  [$root findITerm X] connect $root_net
  set branch_groups [split_by_position $leaf_points $branch_limit]
  if {[llength $branch_groups] > $fanout_limit} {
    utl::error FLW 984 "$name: [llength $branch_groups] branches, over the fanout limit"
  }
  set index 0
  set branch_buffers {}
  foreach group $branch_groups {
    set branch_name "${tag}port_clock_branch_$index"
    set buffer [odb::dbInst_create $block $branch_master ${branch_name}_buffer]
    set branch_net [odb::dbNet_create $block $branch_name]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $branch_net
    foreach point $group {
      [[lindex $point 2] findITerm A] connect $branch_net
    }
    place_buffer $buffer [middle $group]
    lappend branch_buffers $buffer
    incr index
  }
  place_buffer $root [middle [lmap buffer $branch_buffers {$buffer getLocation}]]

  # a leaf left without loads goes at the end of the tree step
  lappend ::emptied_leaves {*}[lmap old_leaf $old_leaves {$old_leaf getName}]

  # the root's source: the ancestor whose arrival brings the mean nearest
  # the old median
  estimate_parasitics -placement
  set best ""
  foreach ancestor $ancestors {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $ancestor
    set stats [arrival_stats $clock_iterms]
    set distance [expr {abs([lindex $stats 2] - $median)}]
    utl::info FLW 985 [format "%s: root on %s gives %.3f to %.3f ns, mean %.3f" \
      $name [$ancestor getName] [lindex $stats 0] [lindex $stats 3] [lindex $stats 2]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $ancestor $distance]
    }
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect [lindex $best 0]
  estimate_parasitics -placement

  # The branch and leaf nets differ in length, so each branch buffer, and
  # then each leaf buffer, takes the size that brings its registers' mean
  # arrival nearest the registers' median. The parasitics are estimated
  # again after each swap, since a swapped cell's nets are timed without
  # their wires until then.
  foreach level [list $branch_buffers [lmap point $leaf_points {lindex $point 2}]] {
    set target [lindex [arrival_stats $clock_iterms] 1]
    foreach buffer $level {
      set loads [registers_below $buffer]
      set best_master [$buffer getMaster]
      set best_distance ""
      foreach master_name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set distance [expr {abs([lindex [arrival_stats $loads] 2] - $target)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_master [$buffer getMaster]
        }
      }
      $buffer swapMaster $best_master
    }
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  lassign [arrival_stats $clock_iterms] low median mean high
  utl::info FLW 986 [format "%s: %d port registers on %d leaves at %.3f to %.3f ns (%.0f ps), root on %s" \
    $name [llength $clock_iterms] [llength $leaf_points] $low $high [expr {1000 * ($high - $low)}] \
    [[lindex $best 0] getName]]
  return [expr {$high - $low}]
}
