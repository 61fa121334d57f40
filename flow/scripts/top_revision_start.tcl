# ==============================================================================
# top_revision_start.tcl : frozen top layout on a revised partition
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The frozen top's DEF is read over the revised partition's abstract, so
# that the routed change sees the revised obstructions. The SRAM flavour is
# that of the frozen top's hold swaps.
read_libraries
read_lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
read_def $::env(TOP_INPUT)

# A database read from DEF has no global connection rules, and the routed
# change's filler and hold cells would stay off the supplies without them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set pipes [instances_of qm_pipe]
if {[llength $pipes] != $::env(TOP_PIPE_COUNT)} {
    error "qm_top: [llength $pipes] partitions in $::env(TOP_INPUT)"
}
puts "qm_top: frozen layout $::env(TOP_INPUT) on the abstract $::env(TOP_PIPE_LEF)"

save_stage
