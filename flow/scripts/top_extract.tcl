# ==============================================================================
# top_extract.tcl : parasitics of the routed top into SPEF
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database.
source [file join [file dirname [info script]] top_common.tcl]

set ::clock_tree_built 1
open_stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
