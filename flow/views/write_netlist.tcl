# ----------------------------------------------------------------------------
# write_netlist.tcl
# Block netlist without fill and tap cells
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DATABASE)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEWS_OUTPUT)
