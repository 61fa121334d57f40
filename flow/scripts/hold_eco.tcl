# ==============================================================================
# hold_eco.tcl : hold buffers on the routed partition
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/routed_edit.tcl
set ::clock_tree_built 1

set reports $build/reports
file mkdir $reports

# Every library is read before the constraints, the SRAM flavour of the
# routed repair's hold swaps among them, so that no cell is left untimed
read_db $::env(QM_INPUT)
read_timing_libraries {SS FF}
read_sram_vt_libraries $platform {SS FF}
read_constraints
set_layers
set block [current_block]

# The routed repair changed flavours only, so the wires and their
# extraction are those of the detailed route
foreach corner {SS FF} {
    read_spef -corner $corner $::env(QM_SPEF)
}
set ::QM_MODE func
read_constraints
puts "qm: slack of the routed partition"
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Hold repair
# ==============================================================================

# Only extraction shows some clock branches late: in run pipe 15 a short
# entry's gated branch reached its registers 78 ps after the entries that
# shift into them, after the route had taken its wire far from the estimate.
# Hold is judged with scan_en free, so that shift paths count too.
record_start
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $::env(QM_SPEF)
}
unset_case_analysis [get_ports scan_en]
unset ::QM_MODE
read_constraints
record_frozen
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# ==============================================================================
# Route
# ==============================================================================

# Unchanged cells may move where the new ones need room, and their nets are
# routed again
set rerouted [route_edits 0 $reports/$stage.congestion.rpt $reports/$stage.drc.rpt]

lassign [cell_counts] added moved resized
puts [format "qm: hold repair on the routed partition: %d cells added, %d moved, %d resized, %d nets rerouted" \
    $added $moved $resized $rerouted]

save_stage
