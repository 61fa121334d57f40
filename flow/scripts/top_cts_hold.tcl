# ==============================================================================
# top_cts_hold.tcl : hold repair at FF on the built clock tree
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The flow's mode leaves scan_en free, so shift paths are repaired too
set ::clock_tree_built 1
open_stage FF
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

save_stage
