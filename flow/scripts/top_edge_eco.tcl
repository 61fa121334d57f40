# ==============================================================================
# top_edge_eco.tcl : VSS strap ends cut back from the partitions
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

set ::clock_tree_built 1
open_stage
set reports $build/reports
file mkdir $reports
set block [current_block]

# pdngen ends the VSS straps on M5 96 nm short of each partition's north and
# south edge, right over the partition's M5 pins. The router cannot leave
# those pins past the strap end (EOL spacing and shorts on M5 in run top 05),
# so each such end is cut back to 0.4 um from the edge. The strap keeps its
# vias to M6 further along; the vias in the cut piece go with it.
set keepout [dbu 0.4]
set reach   [dbu 0.2]
set m5      [[ord::get_db_tech] findLayer M5]

set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qm_pipe"} {
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

set cut {}
set doomed {}
foreach swire [[$block findNet VSS] getSWires] {
    set vias {}
    set straps {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            lappend vias $box
        } elseif {[$box getTechLayer] eq $m5} {
            lappend straps $box
        }
    }
    foreach box $straps {
        foreach edge $edges {
            lassign $edge x_min x_max south north
            if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} {
                continue
            }
            set y_min [$box yMin]
            set y_max [$box yMax]
            if {$y_max <= $south && $y_max > $south - $reach} {
                set y_max [expr {$south - $keepout}]
            } elseif {$y_min >= $north && $y_min < $north + $reach} {
                set y_min [expr {$north + $keepout}]
            } else {
                continue
            }
            lappend cut [list $swire $box $y_min $y_max]
            foreach via $vias {
                if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] &&
                    ([$via yMax] > $y_max && [$via yMin] < [$box yMax] ||
                     [$via yMin] < $y_min && [$via yMax] > [$box yMin])} {
                    dict set doomed $via 1
                }
            }
            break
        }
    }
}

# The cut ends, with the strap's own outline, for the net search below
set ends {}
foreach entry $cut {
    lassign $entry swire box y_min y_max
    lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbSBox_create $swire $m5 [$box xMin] $y_min [$box xMax] $y_max STRIPE
    odb::dbSBox_destroy $box
}
foreach via [dict keys $doomed] {
    odb::dbSBox_destroy $via
}
puts "qm_top: [llength $cut] VSS strap ends on M5 cut back, [dict size $doomed] vias removed with them"

# ==============================================================================
# Nets at the cut ends
# ==============================================================================

# Every net on a partition pin within a track or two of a cut strap is
# routed again. The clock nets keep their wires, and with them the tree's
# balance.
set margin [dbu 0.3]
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qm_pipe"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {clk ring_clk}} {
            continue
        }
        set pin [$iterm getBBox]
        foreach end $ends {
            lassign $end x_min y_min x_max y_max
            if {[$pin xMax] >= $x_min - $margin && [$pin xMin] <= $x_max + $margin &&
                [$pin yMax] >= $y_min - $keepout - $margin && [$pin yMin] <= $y_max + $keepout + $margin} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
}
puts "qm_top: [dict size $nets] nets at the cut ends routed again"

global_route -start_incremental
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt

detailed_route -output_drc $reports/$stage.drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(TOP_DRT_END_ITER)

save_stage
