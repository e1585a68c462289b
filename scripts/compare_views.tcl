# ----------------------------------------------------------------------------
# compare_views.tcl
# Pin order and abstract of two revisions
# ----------------------------------------------------------------------------

# usage: tclsh scripts/compare_views.tcl BASE_VIEWS ECO_VIEWS

if {[llength $argv] != 2} {
  puts "FAIL  usage: compare_views.tcl BASE_VIEWS ECO_VIEWS"
  exit 1
}
lassign $argv base_dir eco_dir

proc read_text {path} {
  if {![file exists $path]} {
    puts "FAIL  $path does not exist"
    exit 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set failures 0

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set base_pins [split [string trim [read_text $base_dir/bvt_pins.csv]] \n]
set eco_pins  [split [string trim [read_text $eco_dir/bvt_pins.csv]] \n]
if {[llength $base_pins] < 2} {
  puts "FAIL  $base_dir/bvt_pins.csv lists no pin"
  incr failures
}
set differing 0
foreach base_row $base_pins eco_row $eco_pins {
  if {$base_row ne $eco_row} {
    if {$differing < 5} {
      puts "FAIL  pin order: base '$base_row', eco '$eco_row'"
    }
    incr differing
  }
}
if {$differing > 0} {
  puts "FAIL  pin order: $differing rows differ"
  incr failures
} else {
  puts "PASS  pin order: [expr {[llength $base_pins] - 1}] pins alike"
}

# ----------------------------------------------------------------------------
# Abstract size and pins
# ----------------------------------------------------------------------------

# SIZE, each PIN block with its whitespace folded, by pin name, and each
# pin's antenna lines apart: the ECO may resize a cell on a pin's net, which
# changes the pin's antenna areas but not the pin.
proc abstract {path} {
  set size ""
  set pins [dict create]
  set antennas [dict create]
  set name ""
  foreach line [split [read_text $path] \n] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {[regexp {^SIZE } $line]} {
      set size $line
    } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
      dict set pins $name {}
    } elseif {$name ne ""} {
      if {$line eq "END $name"} {
        set name ""
      } elseif {[regexp {^ANTENNA} $line]} {
        dict lappend antennas $name $line
      } else {
        dict lappend pins $name $line
      }
    }
  }
  return [list $size $pins $antennas]
}

lassign [abstract $base_dir/bvt.lef] base_size base_lef_pins base_antennas
lassign [abstract $eco_dir/bvt.lef]  eco_size  eco_lef_pins  eco_antennas
if {$base_size eq "" || $base_size ne $eco_size} {
  puts "FAIL  abstract size: base '$base_size', eco '$eco_size'"
  incr failures
} else {
  puts "PASS  abstract size: $base_size"
}

set differing 0
foreach name [lsort -unique [concat [dict keys $base_lef_pins] [dict keys $eco_lef_pins]]] {
  if {![dict exists $base_lef_pins $name] || ![dict exists $eco_lef_pins $name]} {
    puts "FAIL  abstract pin $name is in one revision only"
    incr differing
  } elseif {[dict get $base_lef_pins $name] ne [dict get $eco_lef_pins $name]} {
    puts "FAIL  abstract pin $name differs"
    incr differing
  }
}
if {[dict size $base_lef_pins] == 0} {
  puts "FAIL  $base_dir/bvt.lef has no pin"
  incr failures
} elseif {$differing > 0} {
  puts "FAIL  abstract pins: $differing differ"
  incr failures
} else {
  puts "PASS  abstract pins: [dict size $base_lef_pins] alike"
}

# ----------------------------------------------------------------------------
# Antenna areas
# ----------------------------------------------------------------------------

# Both abstracts must give antenna areas, on the same pins; the areas
# themselves may differ where the ECO resized a cell.
set base_antenna_pins [lsort [dict keys $base_antennas]]
set eco_antenna_pins  [lsort [dict keys $eco_antennas]]
if {[llength $base_antenna_pins] == 0 || [llength $eco_antenna_pins] == 0} {
  puts "FAIL  antenna areas: base gives them on [llength $base_antenna_pins] pins, eco on [llength $eco_antenna_pins]"
  incr failures
} elseif {$base_antenna_pins ne $eco_antenna_pins} {
  set only {}
  foreach name [lsort -unique [concat $base_antenna_pins $eco_antenna_pins]] {
    if {[lsearch -exact $base_antenna_pins $name] < 0 || [lsearch -exact $eco_antenna_pins $name] < 0} {
      lappend only $name
    }
  }
  puts "FAIL  antenna areas: [llength $only] pins have them in one revision only: [lrange $only 0 9]"
  incr failures
} else {
  set changed 0
  foreach name $base_antenna_pins {
    if {[dict get $base_antennas $name] ne [dict get $eco_antennas $name]} {
      incr changed
    }
  }
  puts "PASS  antenna areas: on the same [llength $base_antenna_pins] pins, with other values on $changed"
}

exit [expr {$failures > 0}]
