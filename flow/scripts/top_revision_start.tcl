# ==============================================================================
# top_revision_start.tcl : frozen top layout on a revised partition
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# The start is the frozen top's final database itself, so that every net and
# instance keeps the name under which parasitics and constraints find it. A
# database read back from the frozen DEF over the revised abstract left at
# least 1,000 nets unannotated by parasitics extracted from itself (STA-1650
# on names holding '$'), and the change then timed a scan input at -23.4 ps.
read_db $::env(TOP_INPUT)

set pipes [instances_of qm_pipe]
if {[llength $pipes] != $::env(TOP_PIPE_COUNT)} {
    error "qm_top: [llength $pipes] partitions in $::env(TOP_INPUT)"
}

# ==============================================================================
# The revised partition's abstract
# ==============================================================================

# A late change keeps the partition's outline and pins, so the revised
# abstract must equal the frozen one up to its obstructions; anything else
# needs a new top.
proc lef_head {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set at [string first "\n  OBS" $text]
    if {$at < 0} {
        error "qm_top: no OBS section in $path"
    }
    return [string range $text 0 $at]
}

if {[lef_head $::env(TOP_FROZEN_PIPE_LEF)] ne [lef_head $::env(TOP_PIPE_LEF)]} {
    error "qm_top: the revised abstract $::env(TOP_PIPE_LEF) differs from the frozen one ahead of its obstructions"
}

# The partition's instances move onto a master read from the revised
# abstract, and the frozen master is removed, so that the database holds the
# revised obstructions and no others (OpenDB removes no obstruction of a
# master, and the union of both sets failed sign-off's comparison of the
# placed abstract with the given one). The abstract is read as a library of
# its own name, since the frozen one is named after the same file.
set db       [ord::get_db]
set frozen   [$db findMaster qm_pipe]
set lef_copy $build/qm_pipe_revised.lef
file copy -force $::env(TOP_PIPE_LEF) $lef_copy
read_lef -library $lef_copy
set revised_lib [$db findLib qm_pipe_revised]
if {$revised_lib eq "NULL"} {
    error "qm_top: $lef_copy gave no library qm_pipe_revised"
}
set revised [$revised_lib findMaster qm_pipe]
foreach inst $pipes {
    set connected [llength [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : 1}}]]
    if {![$inst swapMaster $revised]} {
        error "qm_top: [$inst getName] does not take the revised partition master"
    }
    set now [llength [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : 1}}]]
    if {$now != $connected} {
        error "qm_top: [$inst getName] has $now connected pins on the revised master, $connected before"
    }
}
set kept [llength [$frozen getObstructions]]
set frozen_boxes {}
foreach box [$frozen getObstructions] {
    dict set frozen_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
odb::dbMaster_destroy $frozen
if {[$db findMaster qm_pipe] ne $revised} {
    error "qm_top: the frozen partition master is still found"
}
puts "qm_top: [llength $pipes] partitions moved to the revised master, [llength [$revised getObstructions]] obstructions (the frozen master had $kept)"
# ==============================================================================
# Top wiring that the revised obstructions meet
# ==============================================================================

# The top's supply stripes run into the partitions' outline wherever the
# frozen abstract left a layer open, and a revision's new wires may take
# that room (eco2's did, on M6: sign-off's routing check found four supply
# stripes over its obstructions). Every top shape within a layer's spacing
# of an obstruction that the frozen abstract lacks is found (the frozen top
# was routed and signed off clear of the others): supply stripes are cut
# back clear of it, with pieces that no via joins inside a partition left
# out, supply vias on it are removed, and signal nets over it lose their
# wires, which the routed change or the revision's route stage routes again.
set tech     [$db getTech]
set bin_size [expr {10 * [$tech getDbUnitsPerMicron]}]
set obstructions {}
set pipe_boxes {}
foreach inst $pipes {
    if {[$inst getOrient] ne "R0"} {
        error "qm_top: [$inst getName] is placed [$inst getOrient]; the start reads R0 only"
    }
    lassign [$inst getLocation] x0 y0
    set outline [$inst getBBox]
    lappend pipe_boxes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach box [$revised getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"
            || [dict exists $frozen_boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            continue
        }
        set rect [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                      [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
        set name [$layer getName]
        for {set bx [expr {[lindex $rect 0] / $bin_size}]} {$bx <= [lindex $rect 2] / $bin_size} {incr bx} {
            for {set by [expr {[lindex $rect 1] / $bin_size}]} {$by <= [lindex $rect 3] / $bin_size} {incr by} {
                dict lappend obstructions [list $name $bx $by] $rect
            }
        }
    }
}

# Obstructions on a layer within its spacing of a rectangle
proc obstructions_near {layer_name x1 y1 x2 y2} {
    global obstructions bin_size tech
    set space [[$tech findLayer $layer_name] getSpacing]
    set found {}
    for {set bx [expr {($x1 - $space) / $bin_size}]} {$bx <= ($x2 + $space) / $bin_size} {incr bx} {
        for {set by [expr {($y1 - $space) / $bin_size}]} {$by <= ($y2 + $space) / $bin_size} {incr by} {
            if {![dict exists $obstructions [list $layer_name $bx $by]]} {
                continue
            }
            foreach rect [dict get $obstructions [list $layer_name $bx $by]] {
                lassign $rect ox1 oy1 ox2 oy2
                if {$x1 < $ox2 + $space && $x2 > $ox1 - $space && $y1 < $oy2 + $space && $y2 > $oy1 - $space} {
                    lappend found $rect
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Layers of a via shape that meet an obstruction
proc via_meets {via x1 y1 x2 y2} {
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$layer getType] eq "ROUTING" && [llength [obstructions_near [$layer getName] $x1 $y1 $x2 $y2]]} {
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

set block [current_block]

# Supply vias first, so that a stripe piece is kept where a via still
# joins it
set vias_removed 0
set stripes_cut  0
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
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[via_meets $via {*}$rect]} {
                odb::dbSBox_destroy $box
                incr vias_removed
            } else {
                lappend kept_vias [list [$via getBottomLayer] [$via getTopLayer] {*}$rect]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set near [obstructions_near [$layer getName] $x1 $y1 $x2 $y2]
            if {[llength $near] == 0} {
                continue
            }
            # Cut along the stripe's length, clear of each obstruction
            set space [$layer getSpacing]
            set across [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
            set lo [expr {$across ? $y1 : $x1}]
            set hi [expr {$across ? $y2 : $x2}]
            set blocked {}
            foreach rect $near {
                lassign $rect ox1 oy1 ox2 oy2
                lappend blocked [expr {$across ? [list [expr {$oy1 - $space}] [expr {$oy2 + $space}]] \
                                               : [list [expr {$ox1 - $space}] [expr {$ox2 + $space}]]}]
            }
            set pieces {}
            set start $lo
            foreach span [lsort -integer -index 0 $blocked] {
                lassign $span b1 b2
                if {$b1 > $start} {
                    lappend pieces [list $start [expr {min($b1, $hi)}]]
                }
                set start [expr {max($start, $b2)}]
            }
            if {$start < $hi} {
                lappend pieces [list $start $hi]
            }
            set type [$box getWireShapeType]
            set width [expr {$across ? $x2 - $x1 : $y2 - $y1}]
            odb::dbSBox_destroy $box
            incr stripes_cut
            foreach piece $pieces {
                lassign $piece p1 p2
                set rect [expr {$across ? [list $x1 $p1 $x2 $p2] : [list $p1 $y1 $p2 $y2]}]
                # A piece is kept if it leaves the partitions' outline, where
                # the top's grid joins it, or if a via joins it inside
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
puts "qm_top: $stripes_cut supply shapes cut clear of the revised obstructions ($pieces_dropped pieces left out), $vias_removed supply vias removed"

# Signal wires over the revised obstructions
set itr        [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set freed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set meets 0
    $itr begin $wire
    while {!$meets && [$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set meets [via_meets $via {*}$rect]
            } else {
                set meets [expr {[llength [obstructions_near [[$shape getTechLayer] getName] {*}$rect]] > 0}]
            }
            if {$meets} {
                break
            }
        }
    }
    if {$meets} {
        lappend freed [$net getName]
    }
}
odb::delete_dbWirePathShape $path_shape
odb::delete_dbWirePath $path
odb::delete_dbWirePathItr $itr
foreach name $freed {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "qm_top: [llength $freed] signal nets over the revised obstructions lose their wires[expr {[llength $freed] ? ": [lrange $freed 0 9]" : ""}]"

# Nothing of the top may be left over an obstruction
set left 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                incr left [via_meets $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[llength [obstructions_near [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                incr left
            }
        }
    }
}
if {$left} {
    error "qm_top: $left supply shapes still meet the revised obstructions"
}

puts "qm_top: frozen layout $::env(TOP_INPUT) on the abstract $::env(TOP_PIPE_LEF)"

save_stage
