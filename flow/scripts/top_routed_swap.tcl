# ==============================================================================
# top_routed_swap.tcl : Vt swaps after the routed change
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

# Every library before the constraints, or cells of a late one stay
# untimed (top_routed_eco.tcl)
set ::clock_tree_built 1
read_db $::env(TOP_INPUT)
read_timing_libraries {SS FF}
read_sram_vt_libraries $platform {SS FF}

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
# Swaps
# ==============================================================================

# A split leaf reaches its sinks earlier, which costs setup on the paths
# into them: one bucket register missed by 5.5 ps after the first pass (run
# top 12). A swap keeps every wire and footprint.
swap_setup_paths qm_top SS {R L SL}

unset_case_analysis [get_ports scan_en]
unset -nocomplain ::QM_MODE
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
