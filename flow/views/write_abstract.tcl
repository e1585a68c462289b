# ----------------------------------------------------------------------------
# write_abstract.tcl
# Abstract LEF of the block, with each signal pin's antenna areas
# ----------------------------------------------------------------------------

# write_abstract_lef gives pins, outline and obstructions but no antenna
# areas, so that a top reading the abstract could neither check nor repair
# the antenna ratio of the wires that it routes to the block's pins. Each
# signal pin therefore gets, from the cells that its net reaches inside the
# block:
#   ANTENNAGATEAREA  the gate area of every cell input on the net, and
#   ANTENNADIFFAREA  the diffusion area of every cell output and antenna
#                    diode on the net,
# each the sum over those cell pins of the largest value that the cell's LEF
# gives the pin (the LEFs give one value, on one layer). A cell input on a
# pin's net without a gate area in its LEF stops the script. A pin that
# reaches no cell (an input that the block does not read) gets no area.

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

set cell_lefs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

# antenna areas by "macro/pin": gate and diff, the largest entry of each
set gate_area [dict create]
set diff_area [dict create]
foreach path $cell_lefs {
  if {![file exists $path]} {
    utl::error FLW 970 "cell LEF $path does not exist"
  }
  set stream [open $path]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
      set key $macro/$pin
      if {![dict exists [set $table] $key] || [dict get [set $table] $key] < $value} {
        dict set $table $key $value
      }
    }
  }
  close $stream
}
if {[dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
  utl::error FLW 971 "no antenna area read from the cell LEFs"
}

# per block pin: "GATE DIFF" in um2
set pin_areas [dict create]
set unconnected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set iterms {}
  if {$net ne "NULL"} {
    set iterms [$net getITerms]
  }
  if {[llength $iterms] == 0} {
    lappend unconnected [$bterm getName]
    continue
  }
  foreach iterm $iterms {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
    if {[$iterm isInputSignal]} {
      if {[dict exists $gate_area $key]} {
        set gate [expr {$gate + [dict get $gate_area $key]}]
      } elseif {![dict exists $diff_area $key]} {
        utl::error FLW 972 "pin [$bterm getName]: cell input $key has no antenna area in the cell LEFs"
      }
    }
  }
  if {$gate == 0.0 && $diff == 0.0} {
    utl::error FLW 973 "pin [$bterm getName] reaches no cell pin with an antenna area"
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# write the abstract, then add the areas after each pin's USE line
set abstract $::env(VIEWS_OUTPUT).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set lines [split [read $stream] \n]
close $stream
file delete $abstract

set output [list]
set pin ""
set written 0
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*USE\s+} $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    incr written
    set pin ""
  }
}
if {$written != [dict size $pin_areas]} {
  utl::error FLW 974 "antenna areas written for $written of [dict size $pin_areas] signal pins"
}
set stream [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $stream [join $output \n]
close $stream
utl::info FLW 975 "abstract with antenna areas on $written signal pins;\
  [llength $unconnected] reach no cell: [join $unconnected { }]"
