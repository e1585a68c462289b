# ----------------------------------------------------------------------------
# floorplan.tcl
# Macro pairs, keep-outs and pin sides of bvt
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

# The netlist keeps the escaped brackets of generate blocks in instance
# names, so macros are looked up by their plain hierarchical name.
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 901 "macro $name not found"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_grid {value} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  return [expr {round(double($value) / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Macro pairs
# ----------------------------------------------------------------------------

# Each pair faces its pins across the channel: the lower macro is mirrored
# (MX, pins up) and the upper one stays upright (R0, pins down).
set macro_master [[find_macro "u_prefetch.gen_candidate\[0\].u_sram.u_macro"] getMaster]
set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set channel_height [um 80.0]
set pair_gap       [um 20.0]
set pair_height    [expr {2 * $macro_height + $channel_height}]
set pair_pitch     [expr {$pair_height + $pair_gap}]

# Two columns split the free core width into three equal strips of logic.
# Four pair slots are stacked in each column and centred in the core height.
set strip      [expr {([$core dx] - 2 * $macro_width) / 3}]
set column_p_x [on_grid [expr {[$core xMin] + $strip}]]
set column_q_x [on_grid [expr {$column_p_x + $macro_width + $strip}]]
set stack      [expr {4 * $pair_height + 3 * $pair_gap}]
set slot_y0    [on_grid [expr {[$core yMin] + ([$core dy] - $stack) / 2}]]

# keep-out in um: pin edge, back edge and the two side edges. The sides
# keep the cells' n-wells 5 um from the macro's, over the kit's 1.8 um
# p-well and 3.2 um buried-layer spacings.
set pin_edge_halo  6.0
set back_edge_halo 1.0
set side_halo      5.0

# lower macro, upper macro, column x and slot of the pair
set pairs {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend pairs "u_scatter_bank_${bank}.gen_candidate\[0\].u_sram.u_macro" \
                "u_scatter_bank_${bank}.gen_candidate\[1\].u_sram.u_macro" \
                $column_p_x $bank
}

# Column Q holds the prefetch pair under the fabric pins, and the background
# banks by row parity, so that each pair serves one row of a lookup
# neighbourhood.
lappend pairs "u_prefetch.gen_candidate\[0\].u_sram.u_macro" \
              "u_prefetch.gen_candidate\[1\].u_sram.u_macro" \
              $column_q_x 0
lappend pairs "u_background.gen_bank\[0\].u_sram.u_macro" \
              "u_background.gen_bank\[1\].u_sram.u_macro" \
              $column_q_x 2
lappend pairs "u_background.gen_bank\[2\].u_sram.u_macro" \
              "u_background.gen_bank\[3\].u_sram.u_macro" \
              $column_q_x 3

# The database keeps a halo as a normalized box, which cannot hold a deeper
# keep-out at the bottom than at the top. Every macro therefore gets the
# back-edge halo on its top and bottom and the side halo left and right,
# and a hard placement blockage covers the deeper keep-out along its pin
# edge. FIRM is the database name of a DEF
# FIXED placement.
foreach {lower_name upper_name x slot} $pairs {
  set y [expr {$slot_y0 + $slot * $pair_pitch}]

  set lower [find_macro $lower_name]
  $lower setOrient MX
  $lower setLocation $x $y

  set upper [find_macro $upper_name]
  $upper setOrient R0
  $upper setLocation $x [expr {$y + $macro_height + $channel_height}]

  set lower_pin_edge [expr {$y + $macro_height}]
  set upper_pin_edge [expr {$y + $macro_height + $channel_height}]
  set x_low  [expr {$x - [um $back_edge_halo]}]
  set x_high [expr {$x + $macro_width + [um $back_edge_halo]}]
  odb::dbBlockage_create $block $x_low $lower_pin_edge $x_high [expr {$lower_pin_edge + [um $pin_edge_halo]}]
  odb::dbBlockage_create $block $x_low [expr {$upper_pin_edge - [um $pin_edge_halo]}] $x_high $upper_pin_edge

  foreach inst [list $lower $upper] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $side_halo] [um $back_edge_halo] [um $side_halo] [um $back_edge_halo]
  }
}

# ----------------------------------------------------------------------------
# Macro wells
# ----------------------------------------------------------------------------

# The macro's n-well runs along its sides and pin edge and reaches its back
# edge at many points. The halo box leaves the corners open and the 1 um
# back halo is too shallow, so channel cells stood within the kit's 1.8 um
# NW.b1 spacing of that n-well. The pin-edge strip is widened to the side
# halo, and the back edge gets a strip of the side halo's depth.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set x_low  [expr {[$box xMin] - [um $side_halo]}]
  set x_high [expr {[$box xMax] + [um $side_halo]}]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block $x_low [$box yMax] $x_high [expr {[$box yMax] + [um $pin_edge_halo]}]
    odb::dbBlockage_create $block $x_low [expr {[$box yMin] - [um $side_halo]}] $x_high [$box yMin]
  } else {
    odb::dbBlockage_create $block $x_low [expr {[$box yMin] - [um $pin_edge_halo]}] $x_high [$box yMin]
    odb::dbBlockage_create $block $x_low [$box yMax] $x_high [expr {[$box yMax] + [um $side_halo]}]
  }
}

# ----------------------------------------------------------------------------
# Gaps between back-to-back macros
# ----------------------------------------------------------------------------

# Macro columns block Metal1 to Metal4, so a cell standing in the 20 um gap
# between two pairs, or between a pair and the core edge, can reach its
# fanout only across a macro. These strips are closed to placement.
set narrow_gap [um 40.0]
foreach column_x [list $column_p_x $column_q_x] {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $column_x} {
      lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set edges [list [$core yMin]]
  foreach span $spans {
    lappend edges [lindex $span 0] [lindex $span 1]
  }
  lappend edges [$core yMax]
  set x_low  [expr {$column_x - [um $back_edge_halo]}]
  set x_high [expr {$column_x + $macro_width + [um $back_edge_halo]}]
  foreach {gap_low gap_high} $edges {
    if {$gap_high > $gap_low && $gap_high - $gap_low < $narrow_gap} {
      odb::dbBlockage_create $block $x_low $gap_low $x_high $gap_high
    }
  }
}

# every macro placed, on the manufacturing grid, inside the core and apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 903 "macro $name has no place in the floorplan"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 906 "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 907 "macro $name reaches outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::error FLW 908 "macro $name overlaps another macro"
    }
  }
  lappend boxes $box
}
utl::info FLW 904 "placed [llength $boxes] macros in pairs"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat me_valid me_ready [bus_bits me_data 72]]

set east_pins [concat ip_req_valid [bus_bits ip_req_x 9] [bus_bits ip_req_y 9] \
                      ip_rsp_valid [bus_bits ip_rsp_vector 22] [bus_bits ip_rsp_error 7] \
                      [bus_bits ip_rsp_confidence 4]]

# the clocks sit in the middle of the south group, between the two fabric streams
set south_pins [concat fab_rd_valid fab_rd_ready fab_rd_last [bus_bits fab_rd_data 64] \
                       rst_fab_n clk_fab clk_core rst_core_n test_mode scan_en \
                       [bus_bits scan_in 9] [bus_bits scan_out 9] \
                       fab_wr_valid fab_wr_ready fab_wr_last [bus_bits fab_wr_data 64]]

set all_pins [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $all_pins [$bterm getName]] < 0} {
    utl::error FLW 905 "port [$bterm getName] has no side in the floorplan"
  }
}

# Pins are spread evenly over their span, each centred on a routing track:
# Metal2 at a 0.48 um pitch on the south edge, Metal3 at 0.42 um on the
# west and east edges. The estimator and interpolator pins take the middle
# 600 um of their edges, level with the middle of the macro columns, and
# the south group stands between the two columns.
proc spread_pins {names edge low high} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set low   [expr {$low / double($dbu)}]
  set high  [expr {$high / double($dbu)}]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    if {$edge eq "south"} {
      set x [expr {round($along / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x 0.36] -pin_size {0.2 0.72}
    } else {
      set y [expr {round($along / 0.42) * 0.42}]
      set x [expr {$edge eq "west" ? 0.36 : $die_width - 0.36}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.2}
    }
    incr index
  }
}

set side_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set side_span   [um 600.0]
set side_low    [expr {$side_middle - $side_span / 2}]
set side_high   [expr {$side_middle + $side_span / 2}]
spread_pins $west_pins  west  $side_low $side_high
spread_pins $east_pins  east  $side_low $side_high
spread_pins $south_pins south [expr {$column_p_x + $macro_width + [um $side_halo]}] [expr {$column_q_x - [um $side_halo]}]
