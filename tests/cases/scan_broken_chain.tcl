# ----------------------------------------------------------------------------
# scan_broken_chain.tcl
# Open one scan link in a copy of a database
# ----------------------------------------------------------------------------

# SCAN_FAULT_KIND link opens the scan data input of the flip-flop halfway
# along the chain. SCAN_FAULT_KIND enable opens its scan enable instead,
# which leaves every data link in place for a structural trace to follow.
foreach name {SCAN_FAULT_INPUT SCAN_FAULT_OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "$name is not set"
  }
}
set chain [expr {[info exists ::env(SCAN_FAULT_CHAIN)] ? $::env(SCAN_FAULT_CHAIN) : 3}]
set kind  [expr {[info exists ::env(SCAN_FAULT_KIND)] ? $::env(SCAN_FAULT_KIND) : "link"}]
if {$kind ni {link enable}} {
  utl::error FLW 971 "SCAN_FAULT_KIND is '$kind', not link or enable"
}

read_db $::env(SCAN_FAULT_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain from its output back
# ----------------------------------------------------------------------------

set flops {}
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
while {$net ne "NULL"} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {[llength $flops] < 3} {
  utl::error FLW 972 "scan chain $chain has [llength $flops] flip-flops, too few to break"
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

set position [expr {[llength $flops] / 2}]
set victim   [lindex $flops $position]
set pin      [expr {$kind eq "link" ? "SCD" : "SCE"}]
[$victim findITerm $pin] disconnect
utl::info FLW 973 "scan chain $chain: opened [$victim getName]/$pin, flip-flop [expr {$position + 1}] of [llength $flops] from scan_out"

write_db $::env(SCAN_FAULT_OUTPUT)
