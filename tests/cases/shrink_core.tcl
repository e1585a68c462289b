# ----------------------------------------------------------------------------
# shrink_core.tcl
# Core cut to 85% of its height
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/shrink_core.tcl

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set height [expr {round(0.85 * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]

write_db $::env(FAULT_OUTPUT)
