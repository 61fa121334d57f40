# ==============================================================================
# top_detail_route.tcl : decap and detailed route of qm_top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

set ::clock_tree_built 1
open_stage
set reports $build/reports
file mkdir $reports

# ==============================================================================
# Decap
# ==============================================================================

# Decap goes in before the router, so that its wires keep their spacing to
# it. Single sites, which no decap fits, take the narrowest filler.
set decaps {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend decaps ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix DECAP_ $decaps
global_connect
check_supplies
check_placement -verbose

# ==============================================================================
# Detailed route
# ==============================================================================

# A report every fifth pass shows where the router is stuck while it runs
detailed_route -output_drc $reports/$stage.drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(TOP_DRT_END_ITER) -drc_report_iter_step 5

save_stage
