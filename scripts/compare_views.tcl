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

# SIZE, and each PIN block with its whitespace folded, by pin name
proc abstract {path} {
  set size ""
  set pins [dict create]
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
      } else {
        dict lappend pins $name $line
      }
    }
  }
  return [list $size $pins]
}

lassign [abstract $base_dir/bvt.lef] base_size base_lef_pins
lassign [abstract $eco_dir/bvt.lef]  eco_size  eco_lef_pins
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

exit [expr {$failures > 0}]
