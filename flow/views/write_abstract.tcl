# ----------------------------------------------------------------------------
# write_abstract.tcl
# Abstract LEF of the block
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
