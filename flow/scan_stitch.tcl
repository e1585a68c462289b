# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by location after global placement
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set database [ord::get_db]

# chains 0 to 7 in clk_core, chain 8 in clk_fab
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab}
set band_height  15.12
set port_buffer  [$database findMaster sg13g2_buf_2]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Removes cells left driving nothing, such as the tie cell of a scan output.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
}

proc place_near_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------------------

set core_y [[$block getCoreArea] yMin]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round($band_height * $dbu)}]

# A synchronizer's first stage travels with the flip-flop that it feeds, so
# no chain ends on it and its output feeds only the second stage.
set flops {}
set second_stage {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[regexp {(^|\.)stage1(\$|$)} [$inst getName]]} {
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        dict set second_stage [$inst getName] [$iterm getInst]
      }
    }
    if {![dict exists $second_stage [$inst getName]]} {
      utl::error FLW 920 "synchronizer stage [$inst getName] feeds no flip-flop"
    }
  }
}

set followers {}
dict for {first second} $second_stage {
  lappend followers [$second getName]
}

set units [dict create clk_core {} clk_fab {}]
foreach inst $flops {
  if {[lsearch -exact $followers [$inst getName]] >= 0} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  set group [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend group [dict get $second_stage [$inst getName]]
  }

  # serpentine order over bands of four rows
  set box [$inst getBBox]
  set row_band [expr {([$box yMin] - $core_y) / $band}]
  set along [expr {$row_band % 2 == 0 ? [$box xMin] : -[$box xMin]}]
  dict lappend units $clock [list $row_band $along $group]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

foreach clock {clk_core clk_fab} {
  set chains [lsearch -all -exact $chain_clocks $clock]
  # lsort is stable, so the second sort keeps the order along each band
  set ordered [lsort -integer -index 1 [dict get $units $clock]]
  set ordered [lsort -integer -index 0 $ordered]
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 2]]
  }

  # cut the serpentine into chains of equal length
  set index 0
  set count 0
  foreach chain $chains {
    set limit [expr {round(double($total) * ($index + 1) / [llength $chains])}]
    set members {}
    while {$count < $limit && [llength $ordered] > 0} {
      set group [lindex $ordered 0 2]
      set ordered [lrange $ordered 1 end]
      lappend members {*}$group
      incr count [llength $group]
    }
    incr index
    if {[llength $members] == 0} {
      utl::error FLW 922 "scan chain $chain in $clock has no flip-flops"
    }

    # scan input through a port buffer
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in_port_$chain"]
      $input_port connect $input_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    place_near_port $buffer $input_port
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous

    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block [$inst findITerm Q]]
    }

    # scan output through a port buffer, in place of the tie cell
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
      $output_port disconnect
      remove_unloaded $old_net
    }
    set output_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $output_port connect $output_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    place_near_port $buffer $output_port
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output_net

    utl::info FLW 923 "scan chain $chain in $clock: [llength $members] flip-flops"
  }
}
