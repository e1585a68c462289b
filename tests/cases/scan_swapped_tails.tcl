# ----------------------------------------------------------------------------
# scan_swapped_tails.tcl
# Swap the last links of two scan chains in a copy
# ----------------------------------------------------------------------------

# The scan data inputs of the two flip-flops next to scan_out trade nets, so
# each chain's body ends in the other chain's last flip-flop. Chains 7 and 8
# mix clk_core and clk_fab, and two clk_core chains of one length (2 and 5)
# keep every length. SCAN_FAULT_HEADS=1 also swaps the first links.
foreach name {SCAN_FAULT_INPUT SCAN_FAULT_OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 975 "$name is not set"
  }
}
set chains [expr {[info exists ::env(SCAN_FAULT_CHAINS)] ? $::env(SCAN_FAULT_CHAINS) : "7 8"}]
if {[llength $chains] != 2 || [lindex $chains 0] == [lindex $chains 1]} {
  utl::error FLW 976 "SCAN_FAULT_CHAINS is '$chains', not two different chains"
}

read_db $::env(SCAN_FAULT_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flip-flops of a chain from scan_out back
# ----------------------------------------------------------------------------

# Buffers and inverters on a link are passed.
proc chain_flops {block chain} {
  set flops {}
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 977 "scan_out\[$chain\] has no net"
  }
  set net [$bterm getNet]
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
  if {[llength $flops] < 2} {
    utl::error FLW 978 "scan chain $chain has [llength $flops] flip-flops, too few to swap"
  }
  return $flops
}

proc swap_scan_data {first_flop second_flop} {
  set first_pin  [$first_flop findITerm SCD]
  set second_pin [$second_flop findITerm SCD]
  set first_net  [$first_pin getNet]
  set second_net [$second_pin getNet]
  if {$first_net eq "NULL" || $second_net eq "NULL"} {
    utl::error FLW 979 "[$first_flop getName] or [$second_flop getName] has no scan data net"
  }
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
  utl::info FLW 974 "[$first_flop getName]/SCD now on [$second_net getName], [$second_flop getName]/SCD on [$first_net getName]"
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

set first_chain  [chain_flops $block [lindex $chains 0]]
set second_chain [chain_flops $block [lindex $chains 1]]
swap_scan_data [lindex $first_chain 0] [lindex $second_chain 0]

# With the first links swapped as well, each chain keeps its own ports and
# takes the other's body, so only the clock of each flip-flop tells.
if {[info exists ::env(SCAN_FAULT_HEADS)] && $::env(SCAN_FAULT_HEADS)} {
  swap_scan_data [lindex $first_chain end] [lindex $second_chain end]
}

write_db $::env(SCAN_FAULT_OUTPUT)
