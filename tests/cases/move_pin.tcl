# ----------------------------------------------------------------------------
# move_pin.tcl
# One block pin shifted along its edge
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/move_pin.tcl

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# me_valid, on the west edge, 0.84 um to the north
set bterm [$block findBTerm me_valid]
if {$bterm eq "NULL"} {
  puts "no port me_valid in $::env(FAULT_INPUT)"
  exit 1
}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [expr {[$box yMin] + 840}] [$box xMax] [expr {[$box yMax] + 840}]]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer {*}$shape
  $moved setPlacementStatus $status
}
puts "moved me_valid to $shape"

write_db $::env(FAULT_OUTPUT)
