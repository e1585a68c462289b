# ----------------------------------------------------------------------------
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------------

# On this kit scan_replace fails once the power grid exists, so it runs at
# the end of the floorplan step. The chains are stitched after placement.
scan_replace

set plain_flops 0
set scan_flops  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GATE] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    incr plain_flops
    utl::warn FLW 910 "[$inst getName] ([$master getName]) has no scan twin"
  } else {
    incr scan_flops
  }
}
utl::info FLW 911 "scan flip-flops $scan_flops, others $plain_flops"
if {$plain_flops > 0} {
  utl::error FLW 912 "every flip-flop must be on a scan chain"
}
