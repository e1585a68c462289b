# ----------------------------------------------------------------------------
# clock_balance.tcl
# The closure's last round evens out the clock arrivals that the project's
# clock check judges, on the routed base
# ----------------------------------------------------------------------------

# Sourced by eco/eco.tcl in the base's last closure round. The project's
# clock check (scripts/check_clocks.tcl) holds the port registers of each
# interface within 2% of the clock period of each other (specification,
# section 10.4) and each macro read clock pin within 0.100 ns of the
# registers that capture its data. The tree is balanced on placement
# estimates (flow/post_cts.tcl, flow/port_clocks.tcl), and routing then
# moves it: in run 24 clock nets in the channels between the macro rows
# were routed three to four times their pins' half perimeter
# (ip_port_clock_branch_1 1,362 um for 344, ip_port_clock_leaf_3 828 um for
# 235), so seven interpolator port registers came 0.25 ns after the rest,
# and the capture registers of one macro read port spread over 0.38 ns.
# The estimator's port registers lie both at the west edge and in the
# middle of the die, and the tree reached the middle ones 0.18 ns early.
#
# A register can't be reached earlier without routing the tree again, but
# it can be reached later: a register clocked before the rest of its group
# gets buffers between its clock net and its clock pin, one stage at a
# time, each stage the buffer size that brings the registers nearest the
# group's target, until they lie inside the group's window. A macro read
# pin clocked before all its capture registers is delayed the same way.
# The inserted buffers are clock tree cells of the base, frozen in the
# ECO revision like the rest of the tree.

namespace eval bvt_clock_balance {
  # a group's arrivals are brought within these, below the check's limits
  # (0.148 ns and 0.150 ns for the interfaces, 0.100 ns for the macros),
  # since the check times its own extraction
  variable interface_window 0.10
  variable macro_window     0.05
  # the routed check acts again beyond these
  variable interface_check  0.13
  variable macro_check      0.085
  variable stage_masters    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  variable max_stages       4
  # on a register's clock pin, slow corner (sign-off's limit is 150 ps at
  # the typical corner)
  variable slew_limit       0.20
  variable count            0
  variable interfaces       {estimator me_* interpolator ip_* fabric fab_*}
}

source $::env(BVT_ROOT)/flow/port_registers.tcl

proc bvt_clock_balance::sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc bvt_clock_balance::arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc bvt_clock_balance::slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max_rise]
}

proc bvt_clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# groups: {name kind register_clock_pins macro_clock_pin}
proc bvt_clock_balance::groups {block} {
  variable interfaces
  set found {}
  foreach {name pattern} $interfaces {
    set pins {}
    foreach register [interface_registers $block $pattern] {
      set clock_pin [[$block findInst $register] findITerm CLK]
      if {$clock_pin eq "NULL"} {
        utl::error FLW 934 "clock balance: port register $register has no CLK pin"
      }
      lappend pins $clock_pin
    }
    if {[llength $pins] == 0} {
      utl::error FLW 935 "clock balance: no port registers found for $name"
    }
    lappend found [list $name interface $pins ""]
  }
  set captures [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_sram)\.rdata_([ab])} [$inst getName] -> wrapper port]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict lappend captures [list $wrapper.u_macro [string toupper $port]] $clock_pin
      }
    }
  }
  dict for {key pins} $captures {
    lassign $key macro_name port
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      utl::error FLW 936 "clock balance: macro $macro_name not found"
    }
    lappend found [list "$macro_name ${port}_CLK" macro $pins [$macro findITerm ${port}_CLK]]
  }
  return $found
}

# The spread that the check judges: for an interface the range of its
# registers, for a macro the farthest register from its clock pin.
proc bvt_clock_balance::spread {group} {
  lassign $group name kind pins macro_pin
  set times [lmap pin $pins {arrival $pin}]
  if {$kind eq "interface"} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  set at [arrival $macro_pin]
  return [expr {max([tcl::mathfunc::max {*}$times] - $at, $at - [tcl::mathfunc::min {*}$times])}]
}

# Delays the given clock pins until their mean arrival reaches low, a stage
# at a time on each clock net that they share; each stage takes the size
# that puts the pins nearest target without passing high. Returns the
# new buffers.
proc bvt_clock_balance::delay {pins low target high tag} {
  variable stage_masters
  variable max_stages
  variable slew_limit
  variable count
  set db [ord::get_db]
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [[$pin getNet] getName] $pin
  }
  set added {}
  dict for {net_name members} $by_net {
    for {set stage 0} {$stage < $max_stages} {incr stage} {
      set now [mean [lmap pin $members {arrival $pin}]]
      if {$now >= $low} {
        break
      }
      set xs [lmap pin $members {lindex [$pin getAvgXY] 1}]
      set ys [lmap pin $members {lindex [$pin getAvgXY] 2}]
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      set location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]
      incr count
      set sta_inst [insert_buffer -buffer_cell [lindex $stage_masters 0] \
                      -net [get_nets -of_objects [sta_pin [lindex $members 0]]] \
                      -load_pins [lmap pin $members {sta_pin $pin}] \
                      -buffer_name clock_balance_${tag}_$count -net_name clock_balance_${tag}_net_$count \
                      -location $location]
      set inst [sta::sta_to_db_inst $sta_inst]
      set best ""
      foreach name $stage_masters {
        $inst swapMaster [$db findMaster $name]
        set at [mean [lmap pin $members {arrival $pin}]]
        set worst_slew [tcl::mathfunc::max {*}[lmap pin $members {slew $pin}]]
        if {$worst_slew > $slew_limit} {
          continue
        }
        set score [expr {$at > $high ? 1000.0 + $at : abs($at - $target)}]
        if {$best eq "" || $score < [lindex $best 1]} {
          set best [list $name $score $at]
        }
      }
      if {$best eq ""} {
        set best [list [lindex $stage_masters end] 0 0]
      }
      $inst swapMaster [$db findMaster [lindex $best 0]]
      set new_net [[lindex $members 0] getNet]
      $new_net setSigType CLOCK
      $inst setDoNotTouch 1
      lappend added $inst
      utl::info FLW 937 [format "clock balance: %s on %s before %d clock pins, %.3f to %.3f ns" \
        [[$inst getMaster] getName] $net_name [llength $members] $now \
        [mean [lmap pin $members {arrival $pin}]]]
      set net_name [$new_net getName]
    }
  }
  return $added
}

# Evens out every group that lies outside its window. Returns the new
# buffers; writes what it found and did to the report.
proc bvt_clock_balance::balance {block report tag} {
  variable interface_window
  variable macro_window
  set added {}
  set lines {}
  foreach group [groups $block] {
    lassign $group name kind pins macro_pin
    set before [spread $group]
    set times [lmap pin $pins {arrival $pin}]
    if {$kind eq "interface"} {
      set high [tcl::mathfunc::max {*}$times]
      set low  [expr {$high - $interface_window}]
      set early {}
      foreach pin $pins time $times {
        if {$time < $low} {
          lappend early $pin
        }
      }
      if {[llength $early] > 0} {
        lappend added {*}[delay $early $low [expr {$high - $interface_window / 2}] $high $tag]
      }
    } else {
      set latest [tcl::mathfunc::max {*}$times]
      if {$latest - [arrival $macro_pin] > $macro_window} {
        lappend added {*}[delay [list $macro_pin] [expr {$latest - $macro_window}] \
                            [expr {$latest - $macro_window / 2}] $latest $tag]
      }
      set at [arrival $macro_pin]
      set early {}
      foreach pin $pins {
        if {[arrival $pin] < $at - $macro_window} {
          lappend early $pin
        }
      }
      if {[llength $early] > 0} {
        lappend added {*}[delay $early [expr {$at - $macro_window}] $at [expr {$at + $macro_window}] $tag]
      }
    }
    lappend lines [format "%-10s %-55s %4d pins  spread %.3f -> %.3f ns" $kind \
      [string map {\\ {}} $name] [llength $pins] $before [spread $group]]
  }
  set stream [open $report w]
  puts $stream [join $lines \n]
  puts $stream "[llength $added] buffers added"
  close $stream
  return $added
}

# Groups beyond the routed check's limits, on the timing loaded now.
proc bvt_clock_balance::failing {block report} {
  variable interface_check
  variable macro_check
  set lines {}
  set failing 0
  foreach group [groups $block] {
    lassign $group name kind pins macro_pin
    set limit [expr {$kind eq "interface" ? $interface_check : $macro_check}]
    set value [spread $group]
    if {$value > $limit} {
      incr failing
      set verdict over
    } else {
      set verdict ok
    }
    lappend lines [format "%-4s %-10s %-55s spread %.3f ns, limit %.3f" $verdict $kind \
      [string map {\\ {}} $name] $value $limit]
  }
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  return $failing
}
