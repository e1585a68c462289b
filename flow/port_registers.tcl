# ----------------------------------------------------------------------------
# port_registers.tcl
# The registers behind the ports of one interface
# ----------------------------------------------------------------------------

# Read by the clock tree hook, which balances these registers' clocks, and
# by scripts/check_clocks.tcl, which measures them.

# Buffers, inverters and delay cells (one input) do not count as a stage,
# so input buffers and hold delay cells between a port and its register
# leave it a port register. One gate of logic is allowed on the way.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc registers_after {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net stages
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$load getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      set next_stages [expr {[llength [signal_inputs $inst]] == 1 ? $stages : $stages + 1}]
      if {$next_stages > 1} {
        continue
      }
      foreach output [signal_outputs $inst] {
        lappend queue [list [$output getNet] $next_stages]
      }
    }
  }
  return [dict keys $found]
}

proc registers_before {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net stages
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      set inputs [signal_inputs $inst]
      set next_stages [expr {[llength $inputs] == 1 ? $stages : $stages + 1}]
      if {$next_stages > 1} {
        continue
      }
      foreach input $inputs {
        lappend queue [list [$input getNet] $next_stages]
      }
    }
  }
  return [dict keys $found]
}

# the registers behind every port whose name matches pattern
proc interface_registers {block pattern} {
  set members {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $pattern [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_after $net]
    } else {
      set registers [registers_before $net]
    }
    foreach name $registers {
      dict set members $name 1
    }
  }
  return [dict keys $members]
}
