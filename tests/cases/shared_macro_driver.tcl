# ----------------------------------------------------------------------------
# shared_macro_driver.tcl
# One address net shared by two distant macros
# ----------------------------------------------------------------------------

# usage: FAULT_INPUT=in.odb FAULT_OUTPUT=out.odb openroad -no_init -exit tests/cases/shared_macro_driver.tcl

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# the two macros farthest apart
set worst -1
foreach first $macros {
  foreach second $macros {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$distance > $worst} {
      set worst $distance
      set pair [list $first $second]
    }
  }
}
lassign $pair near far

# port A address bit 0 of the far macro joins the near macro's net
set source [$near findITerm {A_ADDR[0]}]
set target [$far findITerm {A_ADDR[0]}]
set net [$source getNet]
$target disconnect
$target connect $net
puts "[$far getName] A_ADDR\[0\] now on [$net getName] of [$near getName]"

write_db $::env(FAULT_OUTPUT)
