# ----------------------------------------------------------------------------
# write_pins.tcl
# Block pin order along each die edge
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# south and north run west to east, west and east run south to north
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 965 "pin [$bterm getName] is not placed"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } else {
        utl::error FLW 963 "pin [$bterm getName] does not touch the die edge"
      }
      lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

set stream [open $::env(VIEWS_OUTPUT) w]
puts $stream "port,edge,order,layer,x,y"
foreach edge {south east north west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    incr order
    puts $stream [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge $order $layer $x $y]
  }
}
close $stream
utl::info FLW 964 "[llength $rows] pins written"
