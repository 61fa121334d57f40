# ==============================================================================
# clock_tree.tcl : clock tree and timing repair at both corners
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/sram_clocks.tcl
open_stage {SS FF}

set block [current_block]

# ==============================================================================
# Clock tree
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set sram_clock_pins [take_off_clock_pins $macros]

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -repair_clock_nets -dont_use_dummy_load {*}$::env(QM_CTS_ARGS)

# SRAM clock pins on the register tree, at leaves that no clock gate drives
set leaves [leaf_buffers clk]
puts "qm: [llength $leaves] ungated leaf buffers on clk"
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    if {$root ne "clk"} {
        error "qm: [[$iterm getInst] getName] is clocked by $root"
    }
}

# Each SRAM's buffer goes beside the leaf. Placed at the pin instead, it
# hung up to 60 um of wire on the leaves' feed and clocked the SRAM 100 ps
# after the flops.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
join_clock_pins $sram_clock_pins $leaves $buffer_master 0

# A leaf whose flops lie far from it, as a gated stage spread along the
# match path, broke the clock-pin slew limit once routed (72 ps at TT on
# 66 um). Its far flops get a buffer of their own at their centre.
split_far_flops 35.0 $buffer_master qm
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks clk

# ==============================================================================
# Timing repair
# ==============================================================================

repair_by_mode
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
