# ----------------------------------------------------------------------------
# check_macros_frozen.tcl
# Macro places and orientations against the base
# ----------------------------------------------------------------------------

# usage: CHECK_BASE=base.odb CHECK_DATABASE=eco.odb openroad -no_init -exit scripts/check_macros_frozen.tcl

foreach name {CHECK_BASE CHECK_DATABASE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no database"
    exit 1
  }
}

# name, place, orientation and status of every macro in one database
proc macro_places {database} {
  set block [[$database getChip] getBlock]
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] \
                                            [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
  }
  return $places
}

set base_database [odb::dbDatabase_create]
odb::read_db $base_database $::env(CHECK_BASE)
set eco_database [odb::dbDatabase_create]
odb::read_db $eco_database $::env(CHECK_DATABASE)

set base_places [macro_places $base_database]
set eco_places  [macro_places $eco_database]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures 0
if {[dict size $base_places] == 0} {
  puts "FAIL  the base holds no macro"
  incr failures
}
dict for {name base} $base_places {
  if {![dict exists $eco_places $name]} {
    puts "FAIL  macro $name is missing"
    incr failures
    continue
  }
  lassign $base base_location base_orient base_status base_master
  lassign [dict get $eco_places $name] location orient status master
  if {$location ne $base_location || $orient ne $base_orient} {
    puts "FAIL  macro $name at $location $orient, base at $base_location $base_orient"
    incr failures
  } elseif {$master ne $base_master} {
    puts "FAIL  macro $name is a $master, base a $base_master"
    incr failures
  } elseif {$status ne $base_status} {
    puts "FAIL  macro $name is $status, base $base_status"
    incr failures
  }
}
dict for {name eco} $eco_places {
  if {![dict exists $base_places $name]} {
    puts "FAIL  macro $name is not in the base"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL  $failures macro differences"
  exit 1
}
puts "PASS  [dict size $base_places] macros in the base's places and orientations"
