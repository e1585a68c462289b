# ----------------------------------------------------------------------------
# pre_cts.tcl
# Take the SRAM read clocks off the macro tree
# ----------------------------------------------------------------------------

# The tree step runs at one thread: at eight it made the same cells in
# another order from run to run, and detailed routing then differed
# (one_thread.tcl).
set_thread_count 1

# The tree builder puts macro clock pins on a tree of their own, which left
# the read ports up to 0.59 ns away from their capture flip-flops and drove
# four write clock pins from one leaf with a 0.55 ns slew. Every macro clock
# pin is set aside here, and the clock tree hook hangs each on a buffer of
# its own beside the leaf of the registers that it talks to.
set ::read_clock_pins {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set clock_pin [$macro findITerm ${port}_CLK]
    set used 0
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[string match ${port}_MEN $pin_name] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set used 1
      }
    }
    if {$used && [$clock_pin getNet] ne "NULL"} {
      lappend ::read_clock_pins [list $macro $port]
      $clock_pin disconnect
    }
  }
}
utl::info FLW 950 "set aside [llength $::read_clock_pins] SRAM clock pins for the register tree"
