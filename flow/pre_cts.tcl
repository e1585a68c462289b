# ----------------------------------------------------------------------------
# pre_cts.tcl
# Take the SRAM read clocks off the macro tree
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which left
# the read ports up to 0.59 ns away from their capture flip-flops. Each read
# port's clock pin is set aside here, and the clock tree hook hangs it beside
# the leaf of its capture flip-flops once the tree is built.
set ::read_clock_pins {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set captured 0
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          set captured 1
        }
      }
    }
    set clock_pin [$macro findITerm ${port}_CLK]
    if {$captured && [$clock_pin getNet] ne "NULL"} {
      lappend ::read_clock_pins [list $macro $port]
      $clock_pin disconnect
    }
  }
}
utl::info FLW 950 "set aside [llength $::read_clock_pins] SRAM read clock pins for the register tree"
