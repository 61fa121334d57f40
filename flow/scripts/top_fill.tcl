# ==============================================================================
# top_fill.tcl : filler cells in the remaining row gaps
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

set ::clock_tree_built 1
open_stage

set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_supplies
check_placement -verbose

save_stage
