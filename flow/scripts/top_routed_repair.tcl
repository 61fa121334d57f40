# ==============================================================================
# top_routed_repair.tcl : setup repair on the routed top by Vt swaps
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set ::clock_tree_built 1
open_stage {SS FF}

# ==============================================================================
# Parasitics of the routed wires
# ==============================================================================

# Extracted in a session of its own, which keeps the router's patches here
set spef [file rootname $::env(TOP_INPUT)].spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

# ==============================================================================
# Vt swaps
# ==============================================================================

# The resizer's own Vt move crashes with extracted parasitics loaded, and a
# new detailed route of a routed database keeps the old wires as
# obstructions, so the cells of each failing path are swapped here
swap_setup_paths qm_top SS {R L SL}

# Hold is judged with scan_en free, so that shift paths count too
read_sram_vt_libraries $platform {SS FF}
unset_case_analysis [get_ports scan_en]
unset ::QM_MODE
read_constraints
set worst_setup [worst_slack -max]
set slowed [swap_hold_paths qm_top FF]
if {$slowed > 0 && [worst_slack -max] < min($worst_setup, 0.0)} {
    error "qm_top: the hold swaps cost setup"
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
