# ----------------------------------------------------------------------------
# check_macro_drivers.tcl
# Registers that drive inputs of distant macros
# ----------------------------------------------------------------------------

# usage: CHECK_DATABASE=placed.odb openroad -no_init -exit scripts/check_macro_drivers.tcl

set distance_limit 150.0
if {[info exists ::env(CHECK_DISTANCE)] && $::env(CHECK_DISTANCE) ne ""} {
  set distance_limit $::env(CHECK_DISTANCE)
}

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
set microns [$block getDbUnitsPerMicron]

# flip-flops, latches and clock gates of the kit end a cone
proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl]|slgcp)} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_signal {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}}]
}

# ----------------------------------------------------------------------------
# Register cone of every net
# ----------------------------------------------------------------------------

# Registers reached backwards through combinational cells, buffers
# included. A cone stops at a register, a macro or a port.
array set cone {}
proc net_cone {net} {
  global cone
  set key [$net getName]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set cone($key) {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers [$inst getName]
    } elseif {![is_macro $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [is_signal $input]} {
          lappend registers {*}[net_cone [$input getNet]]
        }
      }
    }
  }
  set cone($key) [lsort -unique $registers]
  return $cone($key)
}

# ----------------------------------------------------------------------------
# Macro input pins per register
# ----------------------------------------------------------------------------

set macro_count 0
array set reached {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  incr macro_count
  set macro [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![is_signal $iterm]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    foreach register [net_cone [$iterm getNet]] {
      lappend reached($register) [list $macro $x $y]
    }
  }
}
if {$macro_count == 0} {
  puts "FAIL  no macro in $database"
  exit 1
}
if {[array size reached] == 0} {
  puts "FAIL  no register drives a macro input in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Distance between the driven macros
# ----------------------------------------------------------------------------

# Each macro is represented by the centre of the pins that the register
# reaches, and the distance is Manhattan, as the net is routed.
set found 0
foreach register [lsort [array names reached]] {
  array unset centre
  foreach pin $reached($register) {
    lassign $pin macro x y
    lappend centre($macro) $x $y
  }
  set macros [lsort [array names centre]]
  foreach macro $macros {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {x y} $centre($macro) {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set point($macro) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  set worst 0.0
  set worst_pair {}
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign $point([lindex $macros $i]) x1 y1
      lassign $point([lindex $macros $j]) x2 y2
      set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_pair [list [lindex $macros $i] [lindex $macros $j]]
      }
    }
  }
  if {$worst > $distance_limit} {
    incr found
    set pins [llength $reached($register)]
    puts [format "FAIL  %-48s %5.0f um  %d pins of %d macros, farthest %s and %s" \
            $register $worst $pins [llength $macros] {*}$worst_pair]
  }
}

puts [format "%d registers drive macro inputs, %d macros, limit %.0f um" \
        [array size reached] $macro_count $distance_limit]
if {$found > 0} {
  puts "FAIL  $found registers drive inputs of macros more than $distance_limit um apart"
  exit 1
}
puts "PASS  every register drives the inputs of macros within $distance_limit um"
