# ==============================================================================
# routed_repair.tcl : last setup repair on routed wires by Vt swaps
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/vt_swap.tcl
set ::clock_tree_built 1
open_stage {SS FF}

set reports $build/reports
file mkdir $reports

if {[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
}

# ==============================================================================
# Parasitics of the routed wires
# ==============================================================================

# Extracted in a session of its own, which keeps the router's patches here
set spef [file rootname $::env(QM_INPUT)].spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Vt swaps
# ==============================================================================

# Detailed routing again on this database kept the old wires as obstructions
# and broke down (500,000 markers), and the resizer's own Vt move crashes
# with extracted parasitics loaded, so the cells on each failing path are
# swapped here
swap_setup_paths qm SS {R L}

# Hold is judged with scan_en free, so that shift paths count too
read_sram_vt_libraries $platform {SS FF}
unset_case_analysis [get_ports scan_en]
unset ::QM_MODE
read_constraints
set worst_setup [worst_slack -max]
set slowed [swap_hold_paths qm FF]
if {$slowed > 0 && [worst_slack -max] < min($worst_setup, 0.0)} {
    error "qm: the hold swaps cost setup"
}

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
