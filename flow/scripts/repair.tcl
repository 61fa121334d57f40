# ==============================================================================
# repair.tcl : slew, capacitance and fanout repair after stitching
# ==============================================================================

source [file dirname [info script]]/common.tcl
open_stage

# LVT cells for the swaps that repair makes
if {[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
}

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
global_connect

report_worst_slack -max
report_tns

save_stage
