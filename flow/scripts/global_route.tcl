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

# The incremental route after a repair gives new wires to the nets near the
# new cells, and those can detour: on run pipe 15 one configuration entry's
# clock branch took a 166 um path round a way macro after the first repair,
# and hold went from +15 to -66 ps with no repair left to see it; nets of
# the locator match left the route at 0.475 ns of slew. The repair is
# therefore made again on each new route, in up to three rounds, until hold
# is met in the flow's mode (scan_en free) and no pin is over its slew limit.
set round 0
while 1 {
    incr round
    global_route -start_incremental
    repair_by_mode
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/$stage.congestion_final.rpt
    estimate_parasitics -global_routing
    set hold [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    puts [format "qm: repair round %d on the global route: hold %.1f ps, %d pins over the slew limit" \
              $round $hold $slews]
    if {($hold >= 0 && $slews == 0) || $round == 3} {
        break
    }
}
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
