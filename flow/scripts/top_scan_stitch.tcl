# ==============================================================================
# top_scan_stitch.tcl : top scan segments stitched in placement order
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

open_stage
set block [current_block]

# ==============================================================================
# Registers by clock
# ==============================================================================

# Chain K enters at scan_in[K], runs through the top's segment and then
# through chain K of partitions 0 to 3 as the RTL connects them, so each
# segment ends on the scan_in[K] pin of the first partition.
set chains [dict create clk {0 6} ring_clk {7 7}]
# The scan enable joins every scan flop behind its port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[string match input* [[$iterm getInst] getName]] && [is_buffer [$iterm getInst]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
    }
}

set flops [scan_flops $chains]

# ==============================================================================
# Order and stitch
# ==============================================================================

set first_pipe [lindex [instances_of qm_pipe] 0]
dict for {clock range} $chains {
    lassign $range first last
    set port $first
    foreach walk [scan_walks [dict get $flops $clock] [expr {$last - $first + 1}]] {
        # A segment must not end on a synchronizer's first stage, whose
        # output would then leave for the partition, so the last flop that
        # is not one moves to the end.
        for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
            if {![is_first_stage [lindex $walk $index] 0]} {
                break
            }
        }
        if {$index < 0} {
            error "qm_top: chain $port holds only synchronizer first stages"
        }
        set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]

        set pipe_pin [$first_pipe findITerm "scan_in\[$port\]"]
        set net      [$pipe_pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0 && [net_driver $net] eq "NULL"} {
            error "qm_top: scan_in\[$port\] of [$first_pipe getName] has no driver"
        }
        foreach inst $walk {
            connect_input [$inst findITerm SI] $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_out]
                [$inst findITerm QN] connect $net
            }
        }
        connect_input $pipe_pin $net
        puts [format "qm_top: chain %d on %s, %d top flops into %s/scan_in\[%d\]" \
            $port $clock [llength $walk] [$first_pipe getName] $port]
        incr port
    }
}

# ==============================================================================
# Check
# ==============================================================================

set loose {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && ([[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $scan_enable)} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose] > 0} {
    error "qm_top: [llength $loose] scan flops left off the chains: [lrange $loose 0 4]"
}

save_stage
