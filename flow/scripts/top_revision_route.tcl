# ==============================================================================
# top_revision_route.tcl : route of the nets that a revision's start freed
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The revision's start takes the wires off signal nets that meet the revised
# partition's obstructions. The routed change routes the whole die only
# where it adds cells, so a revision that needs none comes here with those
# nets open; this stage routes them, and passes any other database on.
set ::clock_tree_built 1
open_stage
set block   [current_block]
set reports $build/reports
file mkdir $reports

proc open_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lappend names [$net getName]
    }
    return $names
}

set open [open_nets $block]
puts "qm_top: [llength $open] signal nets without wires[expr {[llength $open] ? ": [lrange $open 0 9]" : ""}]"
if {[llength $open]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -congestion_report_file $reports/$stage.congestion.rpt
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1 \
        -droute_end_iter $::env(TOP_DRT_END_ITER) -drc_report_iter_step 5
    set left [open_nets $block]
    if {[llength $left]} {
        error "qm_top: [llength $left] signal nets still without wires: [lrange $left 0 9]"
    }
    puts "qm_top: [llength $open] nets routed"
}

save_stage
