# ----------------------------------------------------------------------------
# move_macro.tcl
# One macro shifted by a routing pitch
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/move_macro.tcl

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# the second background bank, 0.48 um to the east
set target {u_background.gen_bank[1].u_sram.u_macro}
set macro ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $target} {
    set macro $inst
  }
}
if {$macro eq ""} {
  puts "no macro $target in $::env(FAULT_INPUT)"
  exit 1
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 480}] $y
$macro setPlacementStatus $status
puts "moved [$macro getName] from $x $y to [$macro getLocation]"

write_db $::env(FAULT_OUTPUT)
