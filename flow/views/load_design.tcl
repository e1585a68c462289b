# ----------------------------------------------------------------------------
# load_design.tcl
# One corner, one mode and the block's parasitics
# ----------------------------------------------------------------------------

# VIEWS_CORNER (slow, typ or fast), VIEWS_MODE (func or shift),
# VIEWS_DATABASE and VIEWS_SPEF name what is loaded, and VIEWS_REVISION
# (base or eco) picks the constraints.

set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set database $::env(VIEWS_DATABASE)

set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_name   RM_IHPSG13_2P_256x32_c2_bm_bist
set libraries   {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib  _slow_1p08V_125C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib    _typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib  _fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  utl::error FLW 960 "unknown corner $corner"
}
lassign [dict get $libraries $corner] stdcell_lib sram_suffix

read_liberty $library_dir/$stdcell_lib
read_liberty $sram_dir/$sram_name$sram_suffix
read_db $database
read_spef $::env(VIEWS_SPEF)

# The flow leaves the test inputs free; the views keep each mode's case
# analysis, as sign-off does.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
set revision base
if {[info exists ::env(VIEWS_REVISION)]} {
  set revision $::env(VIEWS_REVISION)
}
set constraints_dir $::env(BVT_ROOT)/constraints
if {$revision eq "eco"} {
  set constraints_dir $constraints_dir/eco
} elseif {$revision ne "base"} {
  utl::error FLW 966 "unknown revision $revision"
}
read_sdc $constraints_dir/bvt_$mode.sdc
utl::info FLW 961 "loaded [file tail $database] at the $corner corner in $mode mode, $revision constraints"
