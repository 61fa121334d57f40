# ==============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_chains.tcl
open_stage

set block [current_block]

# ==============================================================================
# Registers by clock
# ==============================================================================

set chains {}
foreach entry $::env(QM_SCAN_CHAINS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    dict set chains $clock [list $first $last]
}
set flops [scan_flops $chains]

# ==============================================================================
# Order and stitch
# ==============================================================================

# The scan pins are on the north edge, where each walk starts
dict for {clock range} $chains {
    lassign $range first last
    set port $first
    foreach walk [scan_walks [dict get $flops $clock] [expr {$last - $first + 1}]] {
        set scan_in  [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $net
        }
        foreach inst $walk {
            connect_input [$inst findITerm SI] $net
            set net [[$inst findITerm QN] getNet]
        }

        # The port leaves its tie cell for the last flop's output
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        puts [format "qm: chain %d on %s, %d flops" $port $clock [llength $walk]]
        incr port
    }
}

save_stage
