# ==============================================================================
# top_supply.tcl : spine supply reinforcement on the routed top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]

# Deck limits and margins (dbu)
set ::supply_strap_width   2000
set ::supply_band_space    1100
set ::supply_spine_margin  1000
set ::supply_stack_window  3000
set ::supply_stack_reach   6000
set ::supply_stack_near    1000
set ::supply_stack_apart   300
set ::supply_m7_space      500
set ::supply_clearance     {M2 45 M3 45 M4 60 M5 80 M6 80 M7 100 V2 60 V3 60 V4 60 V5 60 V6 80}
# Spacing of M8 and M9 straps 1.0 um wide and more
set ::supply_wide_space    1000

# ==============================================================================
# Supply geometry
# ==============================================================================

proc supply_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Straps of one net on one layer, one box per centre line, the widest
proc supply_straps {net layer_name vertical low length} {
    array set widest {}
    foreach box [supply_boxes $net $layer_name] {
        lassign $box x0 y0 x1 y1
        if {$vertical} {
            set run [expr {$y1 - $y0}]
            set key [expr {($x0 + $x1) / 2}]
            set width [expr {$x1 - $x0}]
            set far $y1
        } else {
            set run [expr {$x1 - $x0}]
            set key [expr {($y0 + $y1) / 2}]
            set width [expr {$y1 - $y0}]
            set far $y0
        }
        if {$run < $length || $far < $low} {
            continue
        }
        if {![info exists widest($key)] || $width > [lindex $widest($key) 0]} {
            set widest($key) [list $width $box]
        }
    }
    set straps {}
    foreach key [lsort -integer [array names widest]] {
        lappend straps [lindex $widest($key) 1]
    }
    return $straps
}

# The via of the grid between two layers, the one it uses most
proc supply_grid_via {lower upper} {
    set block [ord::get_db_block]
    array set uses {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                    continue
                }
                if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
                    incr uses([$via getName])
                }
            }
        }
    }
    set best ""
    foreach name [array names uses] {
        if {$best eq "" || $uses($name) > $uses($best)} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "qm_top: the grid has no via from $lower to $upper"
    }
    return [$block findVia $best]
}

# Shapes of a via placed at x y, as {layer x0 y0 x1 y1}
proc supply_via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc supply_box_size {via layer_name} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
            return [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
    }
}

# Joins a new strap to each crossing strap of its net by the grid's via
proc supply_join {swire strap crossings via} {
    lassign $strap sx0 sy0 sx1 sy1
    lassign [supply_box_size $via [[$via getBottomLayer] getName]] low_dx low_dy
    lassign [supply_box_size $via [[$via getTopLayer] getName]] high_dx high_dy
    set dx [expr {max($low_dx, $high_dx) / 2}]
    set dy [expr {max($low_dy, $high_dy) / 2}]
    set joints 0
    foreach cross $crossings {
        lassign $cross cx0 cy0 cx1 cy1
        set x [expr {(max($sx0, $cx0) + min($sx1, $cx1)) / 2}]
        set y [expr {(max($sy0, $cy0) + min($sy1, $cy1)) / 2}]
        if {$x - $dx >= max($sx0, $cx0) && $x + $dx <= min($sx1, $cx1)
            && $y - $dy >= max($sy0, $cy0) && $y + $dy <= min($sy1, $cy1)} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr joints
        }
    }
    return $joints
}

# ==============================================================================
# Obstacles
# ==============================================================================

proc supply_inside {box windows} {
    lassign $box x0 y0 x1 y1
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            return 1
        }
    }
    return 0
}

# Signal wires and vias, and supply shapes, in the windows, as {net layer box}
proc supply_obstacles {windows layers} {
    set block [ord::get_db_block]
    set found {}
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        lassign [$box getViaXY] x y
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$box getTechVia]
                        }
                        if {[[$via getBottomLayer] getName] eq "M1"
                            || ![supply_inside [list [expr {$x - 2000}] [expr {$y - 2000}] [expr {$x + 2000}] [expr {$y + 2000}]] $windows]} {
                            continue
                        }
                        foreach shape [supply_via_shapes $via $x $y] {
                            if {[lindex $shape 0] in $layers && [supply_inside [lrange $shape 1 4] $windows]} {
                                lappend found [list $net_name {*}$shape]
                            }
                        }
                    } elseif {[set layer_name [[$box getTechLayer] getName]] in $layers} {
                        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        if {[supply_inside $shape $windows]} {
                            lappend found [list $net_name $layer_name {*}$shape]
                        }
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    foreach piece [supply_via_shapes $via $x $y] {
                        if {[lindex $piece 0] in $layers && [supply_inside [lrange $piece 1 4] $windows]} {
                            lappend found [list $net_name {*}$piece]
                        }
                    }
                } elseif {[set layer_name [[$shape getTechLayer] getName]] in $layers} {
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {[supply_inside $box $windows]} {
                        lappend found [list $net_name $layer_name {*}$box]
                    }
                }
            }
        }
    }
    return $found
}

# True when no shape of another net, and no cut of any net, comes nearer
# than the layer's clearance
proc supply_clear {net_name shapes obstacles} {
    array set clearance $::supply_clearance
    foreach shape $shapes {
        lassign $shape layer_name x0 y0 x1 y1
        if {![info exists clearance($layer_name)]} {
            continue
        }
        set gap $clearance($layer_name)
        foreach obstacle $obstacles {
            lassign $obstacle other other_layer a0 b0 a1 b1
            if {$other_layer ne $layer_name} {
                continue
            }
            if {$other eq $net_name && ![string match V* $layer_name]} {
                continue
            }
            if {$x0 < $a1 + $gap && $x1 > $a0 - $gap && $y0 < $b1 + $gap && $y1 > $b0 - $gap} {
                return 0
            }
        }
    }
    return 1
}

# ==============================================================================
# Change
# ==============================================================================

# Half widths of sorted straps {net lo0 lo1 hi0 hi1} (low and high edges at
# indexes lo and hi), widened about their centre lines up to half, each by
# no more than half the room over the wide-metal spacing to each neighbour
proc supply_halves {straps lo hi half} {
    set halves {}
    set count [llength $straps]
    for {set i 0} {$i < $count} {incr i} {
        set strap [lindex $straps $i]
        set own [expr {([lindex $strap $hi] - [lindex $strap $lo]) / 2}]
        set room $half
        if {$i > 0} {
            set gap [expr {[lindex $strap $lo] - [lindex $straps [expr {$i - 1}] $hi]}]
            set room [expr {min($room, $own + ($gap - $::supply_wide_space) / 2)}]
        }
        if {$i < $count - 1} {
            set gap [expr {[lindex $straps [expr {$i + 1}] $lo] - [lindex $strap $hi]}]
            set room [expr {min($room, $own + ($gap - $::supply_wide_space) / 2)}]
        }
        lappend halves [expr {max($own, $room)}]
    }
    return $halves
}

proc reinforce_supply {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set vdd   [$block findNet VDD]
    set vss   [$block findNet VSS]
    set width $::supply_strap_width
    set half  [expr {$width / 2}]
    set m8    [$tech findLayer M8]
    set m9    [$tech findLayer M9]

    # Spine above the partitions
    set spine_low 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qm_pipe"} {
            set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
        }
    }
    set core_top [[$block getCoreArea] yMax]
    set low [expr {$spine_low + $::supply_spine_margin}]

    set via_m7_m8 [supply_grid_via M7 M8]
    set via_m8_m9 [supply_grid_via M8 M9]
    set joints 0

    # ------------------------------------------------------------------------
    # M8 straps
    # ------------------------------------------------------------------------

    # The wide gaps between the strap pairs get one strap each, VSS in the
    # lowest and VDD in the two above, the split that read the same drop on
    # both nets.
    set rows {}
    foreach net [list $vdd $vss] {
        foreach strap [supply_straps $net M8 0 $spine_low 100000] {
            lappend rows [list [$net getName] {*}$strap]
        }
    }
    set rows [lsort -integer -index 2 $rows]
    set gap_nets {VSS VDD VDD}
    set gaps {}
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        set space [expr {[lindex $upper 2] - [lindex $lower 4]}]
        if {$space >= 2 * $width} {
            lappend gaps [list [expr {max([lindex $lower 1], [lindex $upper 1])}] \
                               [expr {([lindex $lower 4] + [lindex $upper 2]) / 2}] \
                               [expr {min([lindex $lower 3], [lindex $upper 3])}]]
        }
    }
    set new_rows {}
    foreach gap $gaps net_name $gap_nets {
        if {$gap eq "" || $net_name eq ""} {
            continue
        }
        lassign $gap x0 centre x1
        lappend new_rows [list $net_name $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
    }

    # The band between the last pair and the core edge takes a VDD strap,
    # over the top row of the register-file channels
    set last [lindex $rows end]
    set band_low [expr {([lindex $last 2] + [lindex $last 4]) / 2 + $half + $::supply_band_space}]
    if {$band_low + $width <= $core_top} {
        set vdd_row [lindex [lsearch -all -inline -index 0 $rows VDD] end]
        lappend new_rows [list VDD [lindex $vdd_row 1] $band_low [lindex $vdd_row 3] [expr {$band_low + $width}]]
    }

    # Existing straps widen about their centre lines to the deck's maximum,
    # or as far as the wide-metal spacing to their neighbours allows
    foreach row $rows row_half [supply_halves $rows 2 4 $half] {
        lassign $row net_name x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]
        odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] $m8 \
            $x0 [expr {$centre - $row_half}] $x1 [expr {$centre + $row_half}] STRIPE
    }

    foreach row $new_rows {
        lassign $row net_name x0 y0 x1 y1
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
        set m7 {}
        foreach strap [supply_straps $net M7 1 $y1 [expr {$y1 - $y0}]] {
            if {[lindex $strap 1] <= $y0} {
                lappend m7 $strap
            }
        }
        incr joints [supply_join $swire [lrange $row 1 4] $m7 $via_m7_m8]
        incr joints [supply_join $swire [lrange $row 1 4] [supply_straps $net M9 1 $y1 $width] $via_m8_m9]
    }

    # ------------------------------------------------------------------------
    # M9 straps
    # ------------------------------------------------------------------------

    # Over the spine every strap widens as far as its neighbours allow, and
    # the wide gap east of each VDD strap takes another VDD strap. Below the spine the partitions' own M9
    # lies under the mesh, so both start one margin above them.
    set columns {}
    foreach net [list $vdd $vss] {
        foreach strap [supply_straps $net M9 1 [expr {$spine_low + 20000}] 20000] {
            lappend columns [list [$net getName] {*}$strap]
        }
    }
    set columns [lsort -integer -index 1 $columns]
    set new_columns {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        if {[lindex $left 0] ne "VDD" || [lindex $right 0] ne "VSS"} {
            continue
        }
        set space [expr {[lindex $right 1] - [lindex $left 3]}]
        if {$space >= 2 * $width + 2 * $half} {
            set centre [expr {([lindex $left 3] + [lindex $right 1]) / 2}]
            lappend new_columns [list VDD [expr {$centre - $half}] $low [expr {$centre + $half}] [lindex $left 4]]
        }
    }
    foreach column $columns column_half [supply_halves $columns 1 3 $half] {
        lassign $column net_name x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] $m9 \
            [expr {$centre - $column_half}] [expr {max($y0, $low)}] [expr {$centre + $column_half}] $y1 STRIPE
    }
    foreach column $new_columns {
        lassign $column net_name x0 y0 x1 y1
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
        incr joints [supply_join $swire [lrange $column 1 4] [supply_straps $net M8 0 $low 100000] $via_m8_m9]
    }
    puts [format "qm_top: %d M8 and %d M9 straps added, %d M8 and %d M9 straps widened" \
        [llength $new_rows] [llength $new_columns] [llength $rows] [llength $columns]]

    # ------------------------------------------------------------------------
    # M7 pairs over the register files
    # ------------------------------------------------------------------------

    # The macro grid has two M7 pairs over each register file. A third pair
    # goes into the gap between them, moved along the gap clear of the top's
    # M7 signal wires, and joins the macro grid's M6 and the M8 straps.
    set via_m6_m7 [supply_grid_via M6 M7]
    set m7 [$tech findLayer M7]
    set files {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "qm_pipe"} {
            lappend files $inst
        }
    }
    set windows [lmap inst $files {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set obstacles [supply_obstacles $windows {M7 V6}]
    set pairs 0
    foreach inst $files {
        set box [$inst getBBox]
        set over {}
        foreach net [list $vdd $vss] {
            foreach strap [supply_straps $net M7 1 [$box yMin] 10000] {
                lassign $strap x0 y0 x1 y1
                if {$x0 > [$box xMin] && $x1 < [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                    lappend over [list [$net getName] {*}$strap]
                }
            }
        }
        set over [lsort -integer -index 1 $over]
        set gap ""
        foreach left [lrange $over 0 end-1] right [lrange $over 1 end] {
            set space [expr {[lindex $right 1] - [lindex $left 3]}]
            if {$gap eq "" || $space > [lindex $gap 0]} {
                set gap [list $space $left $right]
            }
        }
        if {$gap eq ""} {
            continue
        }
        lassign $gap space left right
        if {[lindex $left 0] ne "VDD" || [lindex $right 0] ne "VSS"} {
            continue
        }
        set spans [dict create [lindex $left 0] [list [lindex $left 2] [lindex $left 4]] \
                               [lindex $right 0] [list [lindex $right 2] [lindex $right 4]]]
        set strap_width [expr {[lindex $left 3] - [lindex $left 1]}]
        set inner [expr {$space - 2 * $strap_width - $::supply_m7_space}]
        set found ""
        for {set shift 0} {$shift <= $inner && $found eq ""} {incr shift 16} {
            set vss_x0 [expr {[lindex $left 3] + $shift}]
            set vdd_x0 [expr {$vss_x0 + $strap_width + $::supply_m7_space}]
            if {$vss_x0 - [lindex $left 3] < $::supply_m7_space || [lindex $right 1] - $vdd_x0 - $strap_width < $::supply_m7_space} {
                continue
            }
            set shapes [list [list M7 $vss_x0 [lindex [dict get $spans VSS] 0] [expr {$vss_x0 + $strap_width}] [lindex [dict get $spans VSS] 1]] \
                             [list M7 $vdd_x0 [lindex [dict get $spans VDD] 0] [expr {$vdd_x0 + $strap_width}] [lindex [dict get $spans VDD] 1]]]
            if {[supply_clear PAIR $shapes $obstacles]} {
                set found [list $vss_x0 $vdd_x0]
            }
        }
        if {$found eq ""} {
            puts "qm_top: no clear M7 pair over [$inst getName]"
            continue
        }
        foreach net [list $vss $vdd] x0 $found {
            set swire [odb::dbSWire_create $net ROUTED]
            lassign [dict get $spans [$net getName]] y0 y1
            set strap [list $x0 $y0 [expr {$x0 + $strap_width}] $y1]
            odb::dbSBox_create $swire $m7 {*}$strap STRIPE
            set m6 {}
            foreach piece [supply_boxes $net M6] {
                if {[supply_inside $piece [list $strap]] && [lindex $piece 0] <= $x0 && [lindex $piece 2] >= $x0 + $strap_width} {
                    lappend m6 $piece
                }
            }
            incr joints [supply_join $swire $strap $m6 $via_m6_m7]
            incr joints [supply_join $swire $strap [supply_straps $net M8 0 $low 100000] $via_m7_m8]
        }
        incr pairs
    }
    puts "qm_top: M7 pairs over $pairs of [llength $files] register files, $joints via arrays in all"

    # ------------------------------------------------------------------------
    # Via stacks beside the register files' clock buffers
    # ------------------------------------------------------------------------

    # These buffers sit in the channels between facing register files, up to
    # 4.4 um along their rails from the channel's only stack, and their rails
    # alone read 4 to 5 mV. Each gets a stack from its own rails to the
    # nearest M6 strap of the channel where no signal wire is in the way.
    set drivers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "qm_pipe"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] && [lsearch $drivers [$load getInst]] < 0} {
                    lappend drivers [$load getInst]
                }
            }
        }
    }

    set stack_vias [list [supply_grid_via M2 M3] [supply_grid_via M3 M4] [supply_grid_via M4 M5]]
    set via_m5_m6 [supply_grid_via M5 M6]
    lassign [supply_box_size [lindex $stack_vias 2] M5] m5_width
    set m5_pitch [[$tech findLayer M5] getPitch]
    set m5_offset [[$tech findLayer M5] getOffset]

    set windows {}
    foreach driver $drivers {
        set box [$driver getBBox]
        lappend windows [list [expr {[$box xMin] - $::supply_stack_reach}] [expr {[$box yMin] - $::supply_stack_reach}] \
                              [expr {[$box xMax] + $::supply_stack_reach}] [expr {[$box yMax] + $::supply_stack_reach}]]
    }
    set obstacles [supply_obstacles $windows {M2 M3 M4 M5 M6 V2 V3 V4 V5}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set stacks 0
    foreach driver $drivers {
        set box [$driver getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set placed {}
        foreach net [list $vdd $vss] {
            set net_name [$net getName]

            # Rail under the driver's supply pin edge
            set rail ""
            foreach strap [supply_boxes $net M2] {
                lassign $strap x0 y0 x1 y1
                if {$x0 <= [$box xMin] && $x1 >= [$box xMax]
                    && ($y0 <= [$box yMin] && $y1 >= [$box yMin] || $y0 <= [$box yMax] && $y1 >= [$box yMax])} {
                    set rail $strap
                }
            }
            if {$rail eq ""} {
                continue
            }
            lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
            set rail_y [expr {($rail_y0 + $rail_y1) / 2}]

            # A stack already near the driver on this rail is enough
            set nearest ""
            foreach obstacle $obstacles {
                lassign $obstacle other layer_name a0 b0 a1 b1
                if {$other eq $net_name && $layer_name eq "M3" && $b0 <= $rail_y && $b1 >= $rail_y} {
                    set distance [expr {abs(($a0 + $a1) / 2 - $centre)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
            if {$nearest ne "" && $nearest <= $::supply_stack_near} {
                continue
            }

            # Nearest M6 strap of the net, run on to the stack if short of it
            set target ""
            foreach strap [supply_boxes $net M6] {
                lassign $strap x0 y0 x1 y1
                if {[supply_inside [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y1 - 1}]] $macros]} {
                    continue
                }
                set reach [expr {max($x0 - $centre, $centre - $x1, 0)}]
                set rise [expr {abs(($y0 + $y1) / 2 - $rail_y)}]
                if {$reach > $::supply_stack_reach || $rise > $::supply_stack_reach} {
                    continue
                }
                if {$target eq "" || $rise + $reach < [lindex $target 0]} {
                    set target [list [expr {$rise + $reach}] $strap]
                }
            }
            if {$target eq ""} {
                continue
            }
            lassign [lindex $target 1] m6_x0 m6_y0 m6_x1 m6_y1
            set m6_y [expr {($m6_y0 + $m6_y1) / 2}]

            # Positions on the M5 tracks over the driver, nearest its centre
            # first
            set found ""
            for {set step 0} {$step <= $::supply_stack_window && $found eq ""} {incr step $m5_pitch} {
                foreach sign {1 -1} {
                    set x [expr {$centre + $sign * $step}]
                    set x [expr {$m5_offset + $m5_pitch * round(double($x - $m5_offset) / $m5_pitch)}]
                    if {$x - 100 < $rail_x0 || $x + 100 > $rail_x1} {
                        continue
                    }
                    set shapes {}
                    foreach via $stack_vias {
                        lappend shapes {*}[supply_via_shapes $via $x $rail_y]
                    }
                    lappend shapes {*}[supply_via_shapes $via_m5_m6 $x $m6_y]
                    set bottom [expr {min($rail_y, $m6_y)}]
                    set top [expr {max($rail_y, $m6_y)}]
                    lappend shapes [list M5 [expr {$x - $m5_width / 2}] [expr {$bottom - $m5_width / 4}] \
                                            [expr {$x + $m5_width / 2}] [expr {$top + $m5_width / 4}]]
                    lappend shapes [list M6 [expr {min($x, $m6_x1) - $m5_width / 2}] $m6_y0 \
                                            [expr {max($x, $m6_x0) + $m5_width / 2}] $m6_y1]
                    if {[supply_clear $net_name $shapes [concat $obstacles $placed]]} {
                        set found [list $x $shapes]
                        break
                    }
                }
            }
            if {$found eq ""} {
                puts "qm_top: no room for a $net_name stack beside [$driver getName]"
                continue
            }

            lassign $found x shapes
            set swire [odb::dbSWire_create $net ROUTED]
            foreach via $stack_vias {
                odb::dbSBox_create $swire $via $x $rail_y STRIPE
            }
            odb::dbSBox_create $swire $via_m5_m6 $x $m6_y STRIPE
            foreach shape [lrange $shapes end-1 end] {
                lassign $shape layer_name x0 y0 x1 y1
                odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
            }
            foreach shape $shapes {
                lappend placed [list $net_name {*}$shape]
            }
            # Keep the other net's stack one spacing clear of this one
            lappend placed [list STACK M5 [expr {$x - $m5_width / 2 - $::supply_stack_apart}] $bottom \
                                          [expr {$x + $m5_width / 2 + $::supply_stack_apart}] $top]
            incr stacks
        }
    }
    puts "qm_top: $stacks via stacks beside [llength $drivers] register-file clock buffers"
}

# ==============================================================================
# Stage
# ==============================================================================

# The drop of run top 11 (2.08% VDD, 1.39% VSS against 1.0%) was 4 to 6 mV
# in the M8 and M9 mesh over the spine, where the bumps of each net feed one
# strap in two, and 5 to 6 mV in the rails and stacks of the register files'
# clock buffers, up to 4.4 um from the channel's only stack. Supply shapes
# are added clear of every signal wire, so the routed wires stay.
read_db $::env(TOP_INPUT)
reinforce_supply
save_stage
