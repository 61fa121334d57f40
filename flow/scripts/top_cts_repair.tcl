# ==============================================================================
# top_cts_repair.tcl : setup repair at SS on the built clock tree
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]

# A session with SS and FF loaded spent over 20 minutes in repair_timing
# without one reported pass, so setup is repaired with the slow corner alone
# and hold in a session of the fast corner.
set ::clock_tree_built 1
open_stage SS
estimate_parasitics -placement

# ==============================================================================
# Electrical
# ==============================================================================

repair_design -slew_margin 20 -cap_margin 20

# ==============================================================================
# Setup
# ==============================================================================

# Setup is repaired in the functional mode. In the flow's mode scan_en reaches
# the clock gates and scan pins at the functional period, which no mode does.
set ::QM_MODE func
read_constraints
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_clock_figures SS

save_stage
