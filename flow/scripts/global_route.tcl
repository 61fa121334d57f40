# ==============================================================================
# global_route.tcl : global route, antennas and repair on routed parasitics
# ==============================================================================

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage {SS FF}

set reports $build/reports
file mkdir $reports

# ==============================================================================
# Global route
# ==============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose

# ==============================================================================
# Antennas
# ==============================================================================

# The kit's technology LEF has no antenna rules, so this is expected to find none
check_antennas -report_file $reports/$stage.antenna.rpt

# ==============================================================================
# Timing repair
# ==============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_by_mode
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion_final.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
