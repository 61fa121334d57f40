# ==============================================================================
# extract.tcl : parasitics of a routed database into SPEF
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database.
source [file dirname [info script]]/common.tcl
open_stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(QM_SPEF)
