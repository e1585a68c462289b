# ----------------------------------------------------------------------------
# post_global_place.tcl
# Capture flops, scan chains and checks after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Read data capture
# ----------------------------------------------------------------------------

# The read leaves about 1 ns after clock to DOUT, so each capture flip-flop
# goes into the channel right in front of its DOUT pin, beyond the pin-edge
# keep-out. Detailed placement then legalizes them there.
set keepout [expr {round(6.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} {
        continue
      }
      set width  [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      if {[$macro getOrient] eq "MX"} {
        set y [expr {[$macro_box yMax] + $keepout}]
      } else {
        set y [expr {[$macro_box yMin] - $keepout - $height}]
      }
      $flop setLocation [expr {$pin_x - $width / 2}] $y
      incr moved
    }
  }
}
utl::info FLW 942 "moved $moved read data capture flip-flops beside their DOUT pins"

# ----------------------------------------------------------------------------
# Scan chains and checks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# supplies of the cells that stitching added
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 940 "$open_supplies supply pins are on no net"
}

# every timing endpoint under a constraint
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  utl::error FLW 941 "the placed design has unconstrained endpoints"
}
