# ----------------------------------------------------------------------------
# extract.tcl
# Extraction of a routed database in a session of its own
# ----------------------------------------------------------------------------

# OpenRCX's extract_parasitics drops the patches of the wires in the
# database that it reads (run 21's first closure: 9,600 minimum-area and
# spacing violations at sign-off once the round had written that database).
# The last closure and ECO round therefore extract a copy of their routed
# database here and keep their own intact. EXTRACT_DATABASE names the copy,
# EXTRACT_RULES the kit's OpenRCX rules and EXTRACT_SPEF the output.

read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
