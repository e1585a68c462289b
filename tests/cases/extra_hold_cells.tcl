# ----------------------------------------------------------------------------
# extra_hold_cells.tcl
# Four thousand more hold delay cells
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/extra_hold_cells.tcl

read_db $::env(FAULT_INPUT)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}

write_db $::env(FAULT_OUTPUT)
