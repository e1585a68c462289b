# ----------------------------------------------------------------------------
# macro_inputs.tcl
# Macro inputs shared by several macros
# ----------------------------------------------------------------------------

proc macro_input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# signal nets that reach input pins of more than one macro
proc shared_macro_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set macros [lsort -unique [lmap iterm [macro_input_pins $net] {[$iterm getInst] getName}]]
    if {[llength $macros] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

proc is_delay_cell {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match *dly* [[$inst getMaster] getName]]}]
}

# Walks back from every shared net through buffers and delay cells, and
# stops the flow if a hold or delay cell stands on the way.
proc check_macro_input_delays {stage} {
  set shared [shared_macro_nets]
  set delayed 0
  foreach net $shared {
    set current $net
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isInputSignal}] 1]] != 1} {
        break
      }
      if {[is_delay_cell $driver]} {
        utl::warn FLW 963 "[$net getName] feeds [llength [macro_input_pins $net]] macro pins behind [$driver getName] ([[$driver getMaster] getName])"
        incr delayed
        break
      }
      set current [[$driver findITerm A] getNet]
      if {$current eq "NULL"} {
        break
      }
    }
  }
  utl::info FLW 960 "$stage: [llength $shared] nets feed more than one macro, $delayed of them behind delay cells"
  if {$delayed > 0} {
    utl::error FLW 961 "$stage: delay cells stand on $delayed nets shared by macros"
  }
}
