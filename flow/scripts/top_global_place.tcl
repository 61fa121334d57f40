# ==============================================================================
# top_global_place.tcl : port buffers and global placement of qm_top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

open_stage
set block [current_block]

# ==============================================================================
# Port buffers
# ==============================================================================

# Each port gets its own buffer, which lands in the south strip for the
# pipe ports. Clock ports are left to the clock stage.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ==============================================================================
# Global placement
# ==============================================================================

# Placement is timed in the functional mode. The scan enable joins its flops
# only at the stitch, and shift paths are met after the clock tree.
set ::QM_MODE func
read_constraints

# Buffers from the timing-driven passes are not kept. Kept, they raised the
# target density to 0.74 and packed the east end of the centre cluster to
# that density, where global routing overflowed, and the placer diverged in
# the cluster's region. Repair after legalization adds them instead.
global_placement \
    -density                    $::env(TOP_PLACE_DENSITY) \
    -pad_left                   1 \
    -pad_right                  1 \
    -timing_driven \
    -keep_resize_below_overflow 0 \
    -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Port and repair buffers join the supplies
global_connect
check_supplies

save_stage
