# ----------------------------------------------------------------------------
# report_clock_gating.tcl
# Gated flip-flop share and clock power per unit
# ----------------------------------------------------------------------------

# usage: CHECK_DATABASE=x.odb [CHECK_POWER=instances.tsv] openroad -no_init -exit scripts/report_clock_gating.tcl

if {![info exists ::env(CHECK_DATABASE)] || $::env(CHECK_DATABASE) eq ""} {
  puts "FAIL  CHECK_DATABASE is not set"
  exit 1
}
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL  database $database does not exist"
  exit 1
}

read_db $database
set block [ord::get_db_block]

proc unit_of {name} {
  if {[regexp {^(u_scatter_bank)_[0-9]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+?)(\.|$)} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {^sg13g2_(s?lgcp)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_CLK}} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock path of every flip-flop
# ----------------------------------------------------------------------------

# Walks from the clock pin back through buffers, inverters and clock gates
# to a port. Every cell passed on the way serves the flip-flop's unit.
array set flops {}
array set gated {}
array set buffer_units {}
set flop_count 0
set unreached {}

foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  incr flop_count
  set unit [unit_of [$inst getName]]
  incr flops($unit)
  set iterm [clock_pin $inst]
  set source ""
  set behind_gate 0
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        set source port
      }
      break
    }
    set cell [$driver getInst]
    lappend buffer_units([$cell getName]) $unit
    if {[is_gate $cell]} {
      set behind_gate 1
      set iterm [clock_pin $cell]
      continue
    }
    set iterm NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [[$input getNet] getSigType] ni {POWER GROUND}} {
        set iterm $input
        break
      }
    }
  }
  if {$source ne "port"} {
    lappend unreached [$inst getName]
  } elseif {$behind_gate} {
    incr gated($unit)
  }
}

if {$flop_count == 0} {
  puts "FAIL  no flip-flop in $database"
  exit 1
}
if {[llength $unreached] > 0} {
  puts "FAIL  [llength $unreached] flip-flops reach neither a gate nor a port, first [lindex $unreached 0]"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock power per unit
# ----------------------------------------------------------------------------

# The power of a clock buffer or gate is shared out between the units by
# the number of flip-flops below it. Flip-flop internal power is mostly
# clock pin power while the data is still.
array set flop_power {}
array set tree_power {}
set power_read 0
if {[info exists ::env(CHECK_POWER)] && $::env(CHECK_POWER) ne ""} {
  set power_file $::env(CHECK_POWER)
  if {![file exists $power_file]} {
    puts "FAIL  power report $power_file does not exist"
    exit 1
  }
  set stream [open $power_file]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "FAIL  unexpected header in $power_file: $header"
    exit 1
  }
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name cell internal switching
    if {[regexp {^sg13g2_s?df} $cell]} {
      set unit [unit_of $name]
      set flop_power($unit) [expr {[info exists flop_power($unit)] ? $flop_power($unit) + $internal : $internal}]
      incr power_read
    } elseif {[info exists buffer_units($name)]} {
      set share [expr {($internal + $switching) / [llength $buffer_units($name)]}]
      foreach unit $buffer_units($name) {
        set tree_power($unit) [expr {[info exists tree_power($unit)] ? $tree_power($unit) + $share : $share}]
      }
    }
  }
  close $stream
  if {$power_read == 0} {
    puts "FAIL  no flip-flop in $power_file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total_flops 0
set total_gated 0
set total_flop_power 0.0
set total_tree_power 0.0
if {$power_read} {
  puts [format "%-20s %7s %7s %7s %11s %11s" unit flops gated share "flops mW" "tree mW"]
} else {
  puts [format "%-20s %7s %7s %7s" unit flops gated share]
}
foreach unit [lsort [array names flops]] {
  set count $flops($unit)
  set behind [expr {[info exists gated($unit)] ? $gated($unit) : 0}]
  incr total_flops $count
  incr total_gated $behind
  set share [expr {100.0 * $behind / $count}]
  if {$power_read} {
    set flop_mw [expr {[info exists flop_power($unit)] ? 1e3 * $flop_power($unit) : 0.0}]
    set tree_mw [expr {[info exists tree_power($unit)] ? 1e3 * $tree_power($unit) : 0.0}]
    set total_flop_power [expr {$total_flop_power + $flop_mw}]
    set total_tree_power [expr {$total_tree_power + $tree_mw}]
    puts [format "%-20s %7d %7d %6.1f%% %11.2f %11.2f" $unit $count $behind $share $flop_mw $tree_mw]
  } else {
    puts [format "%-20s %7d %7d %6.1f%%" $unit $count $behind $share]
  }
}
set share [expr {100.0 * $total_gated / $total_flops}]
if {$power_read} {
  puts [format "%-20s %7d %7d %6.1f%% %11.2f %11.2f" total $total_flops $total_gated $share \
          $total_flop_power $total_tree_power]
} else {
  puts [format "%-20s %7d %7d %6.1f%%" total $total_flops $total_gated $share]
}
