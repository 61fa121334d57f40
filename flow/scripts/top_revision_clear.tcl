# ==============================================================================
# top_revision_clear.tcl : supply ends of a revision's top kept clear
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The start cuts the top's supply stripes back to the layer's minimum
# spacing from the obstructions that the frozen abstract lacks. That left
# stripe ends 32 nm from partition wires on M6, where the deck asks 40 nm
# (M6.S.2, six markers in eco1's top), so this stage cuts every supply
# shape back to two routing pitches from them. It removes metal only, so no
# net is routed again.
read_db $::env(TOP_INPUT)
set db    [ord::get_db]
set tech  [$db getTech]
set block [current_block]
set dbu   [$tech getDbUnitsPerMicron]

# Obstructions of the frozen abstract, from its LEF
proc frozen_obstructions {path} {
    global dbu
    set file [open $path]
    set text [read $file]
    close $file
    set at [string first "\n  OBS" $text]
    if {$at < 0} {
        error "qm_top: no OBS section in $path"
    }
    set boxes {}
    set layer ""
    foreach line [split [string range $text $at end] "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
            continue
        }
        if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
            dict set boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]] 1
        } elseif {$line ni {"" OBS END} && ![string match "END *" $line]} {
            error "qm_top: unparsed line in the frozen abstract's obstructions: $line"
        }
    }
    if {[dict size $boxes] == 0} {
        error "qm_top: no obstruction read from $path"
    }
    return $boxes
}

set frozen  [frozen_obstructions $::env(TOP_FROZEN_PIPE_LEF)]
set pipes   [instances_of qm_pipe]
set master  [[lindex $pipes 0] getMaster]
set new_obs {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set key   [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] eq "ROUTING" && ![dict exists $frozen $key]} {
        lappend new_obs $key
    }
}
puts "qm_top: [llength $new_obs] obstructions on routing layers that the frozen abstract lacks"

# Those obstructions in the top's coordinates, by layer
set bin    [expr {10 * $dbu}]
set placed {}
set pipe_boxes {}
foreach inst $pipes {
    if {[$inst getOrient] ne "R0"} {
        error "qm_top: [$inst getName] is placed [$inst getOrient]; the stage reads R0 only"
    }
    lassign [$inst getLocation] x0 y0
    set outline [$inst getBBox]
    lappend pipe_boxes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach key $new_obs {
        lassign $key name x1 y1 x2 y2
        set rect [list [expr {$x1 + $x0}] [expr {$y1 + $y0}] [expr {$x2 + $x0}] [expr {$y2 + $y0}]]
        for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
                dict lappend placed [list $name $bx $by] $rect
            }
        }
    }
}

proc clearance {layer} {
    return [expr {max([$layer getSpacing], 2 * [$layer getPitch])}]
}

proc near {layer x1 y1 x2 y2} {
    global placed bin
    set found {}
    set name [$layer getName]
    set gap  [clearance $layer]
    for {set bx [expr {($x1 - $gap) / $bin}]} {$bx <= ($x2 + $gap) / $bin} {incr bx} {
        for {set by [expr {($y1 - $gap) / $bin}]} {$by <= ($y2 + $gap) / $bin} {incr by} {
            if {![dict exists $placed [list $name $bx $by]]} {
                continue
            }
            foreach rect [dict get $placed [list $name $bx $by]] {
                lassign $rect ox1 oy1 ox2 oy2
                if {$x1 < $ox2 + $gap && $x2 > $ox1 - $gap && $y1 < $oy2 + $gap && $y2 > $oy1 - $gap} {
                    lappend found $rect
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc box_via {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

proc via_near {box} {
    set via [box_via $box]
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$layer getType] eq "ROUTING" && [llength [near $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            return 1
        }
    }
    return 0
}

proc inside_a_partition {x1 y1 x2 y2} {
    foreach box $::pipe_boxes {
        lassign $box px1 py1 px2 py2
        if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
            return 1
        }
    }
    return 0
}

set vias_removed   0
set shapes_cut     0
set pieces_dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set kept_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            if {[via_near $box]} {
                odb::dbSBox_destroy $box
                incr vias_removed
            } else {
                set via [box_via $box]
                lappend kept_vias [list [$via getBottomLayer] [$via getTopLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set found [near $layer $x1 $y1 $x2 $y2]
            if {[llength $found] == 0} {
                continue
            }
            # Cut along the shape's length, the clearance from each
            # obstruction that it meets
            set gap    [clearance $layer]
            set across [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
            set lo     [expr {$across ? $y1 : $x1}]
            set hi     [expr {$across ? $y2 : $x2}]
            set spans  {}
            foreach rect $found {
                lassign $rect ox1 oy1 ox2 oy2
                lappend spans [expr {$across ? [list [expr {$oy1 - $gap}] [expr {$oy2 + $gap}]] \
                                             : [list [expr {$ox1 - $gap}] [expr {$ox2 + $gap}]]}]
            }
            set pieces {}
            set start  $lo
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span b1 b2
                if {$b1 > $start} {
                    lappend pieces [list $start [expr {min($b1, $hi)}]]
                }
                set start [expr {max($start, $b2)}]
            }
            if {$start < $hi} {
                lappend pieces [list $start $hi]
            }
            set type  [$box getWireShapeType]
            set width [expr {$across ? $x2 - $x1 : $y2 - $y1}]
            odb::dbSBox_destroy $box
            incr shapes_cut
            foreach piece $pieces {
                lassign $piece p1 p2
                set rect [expr {$across ? [list $x1 $p1 $x2 $p2] : [list $p1 $y1 $p2 $y2]}]
                # Kept where it leaves the partitions' outline, where the
                # top's grid joins it, or where a via joins it inside
                set joined [expr {![inside_a_partition {*}$rect]}]
                foreach kept $kept_vias {
                    lassign $kept bottom top vx1 vy1 vx2 vy2
                    if {($bottom eq $layer || $top eq $layer) && $vx1 < [lindex $rect 2] && $vx2 > [lindex $rect 0]
                        && $vy1 < [lindex $rect 3] && $vy2 > [lindex $rect 1]} {
                        set joined 1
                        break
                    }
                }
                if {$p2 - $p1 < $width || !$joined} {
                    incr pieces_dropped
                    continue
                }
                odb::dbSBox_create $swire $layer {*}$rect $type
            }
        }
    }
}
puts "qm_top: $shapes_cut supply shapes cut to two pitches from the revised obstructions ($pieces_dropped pieces left out), $vias_removed supply vias removed"

# No supply shape may be left within the clearance
set left 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr left [via_near $box]
            } elseif {[llength [near [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                incr left
            }
        }
    }
}
if {$left} {
    error "qm_top: $left supply shapes still lie within two pitches of the revised obstructions"
}

save_stage
