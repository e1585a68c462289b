# ----------------------------------------------------------------------------
# layout_boxes.tcl
# Instance outlines of the final database for the picture
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNATIE ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}} {
    continue
  }
  set box  [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_[a-z]+)} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
