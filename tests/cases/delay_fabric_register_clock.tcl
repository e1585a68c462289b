# ----------------------------------------------------------------------------
# delay_fabric_register_clock.tcl
# Delay cell ahead of one fabric port register's clock
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/delay_fabric_register_clock.tcl

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# the register behind fab_wr_valid, through its output buffers
set net      [[$block findBTerm fab_wr_valid] getNet]
set register ""
while {$register eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] isSequential]} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

set clock_pin [$register findITerm CLK]
set leaf      [$clock_pin getNet]
set delay     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] fault_clock_delay]
set delayed   [odb::dbNet_create $block fault_clock_delayed]
$delayed setSigType CLOCK
$clock_pin disconnect
[$delay findITerm A] connect $leaf
[$delay findITerm X] connect $delayed
$clock_pin connect $delayed

set location [$register getLocation]
$delay setLocation [lindex $location 0] [lindex $location 1]
$delay setPlacementStatus PLACED
puts "delay cell ahead of [$register getName]/CLK"

write_db $::env(FAULT_OUTPUT)
