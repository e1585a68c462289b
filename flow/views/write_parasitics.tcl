# ----------------------------------------------------------------------------
# write_parasitics.tcl
# Block parasitics from the newest database
# ----------------------------------------------------------------------------

# the timer's units and pin capacitances come from the typical libraries
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Before routing there is nothing to extract, so the placement estimate
# stands in and the log says so.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(VIEWS_OUTPUT)
} else {
  utl::warn FLW 962 "[file tail $::env(VIEWS_DATABASE)] is not routed, parasitics are estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEWS_OUTPUT)
}
