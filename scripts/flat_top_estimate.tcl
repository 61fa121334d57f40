# ==============================================================================
# flat_top_estimate.tcl : unrouted top's netlist and estimated SPEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set output   $::env(CHECK_OUTPUT)
file mkdir $output

# ==============================================================================
# Database and libraries
# ==============================================================================

read_db $::env(CHECK_INPUT)

source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(CHECK_PIPE_LIB)

# Clocks are propagated, or the estimate leaves their nets out
set ::clock_tree_built 1
set ::env(QM_MODE) func
read_sdc constraints/qm_top.sdc

# ==============================================================================
# Estimate and write
# ==============================================================================

# The same wire models as the top's placement stages
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

estimate_parasitics -placement -spef_file $output/qm_top.spef
write_verilog $output/qm_top.v
puts "flat_top_estimate: wrote $output/qm_top.v and $output/qm_top.spef"
