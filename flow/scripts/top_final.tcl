# ==============================================================================
# top_final.tcl : final database, DEF and netlist of qm_top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

set ::clock_tree_built 1
open_stage

write_def $build/$stage.def
write_verilog $build/$stage.v

save_stage
