# ==============================================================================
# held_wires.tcl : route only the changed nets of a routed database
# ==============================================================================

# The detailed router works every region of the die once it meets routed
# nets, however few nets lack wires: an incremental route of the top took 71
# minutes and 22.7 GB for 555 changed nets (run top 12). Here every net that
# keeps its wires is held for the route as special wiring, which the router
# reads as fixed shapes and does not route: each path shape of its wire
# becomes a special box, and the wire itself is detached and kept. After the
# route the boxes go, the net is regular again and takes its own wire back,
# so held nets leave the route exactly as they entered it.
#
# Held shapes keep the spacing that the deck asks and no more: a new wire may
# run at the deck's spacing beside a held clock net whose rule doubles it.

namespace eval held_wires {
    variable held {}
}

# Shapes of one wire as special boxes of a new special wire of its net
proc held_wires::special_copy {net wire} {
    set swire [odb::dbSWire_create $net FIXED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    set count 0
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$shape getBox]
                set via_box [$via getBBox]
                set x [expr {[$box xMin] - [$via_box xMin]}]
                set y [expr {[$box yMin] - [$via_box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    return $count
}

# The router reads the guides of special nets too, and stops on them
# (DRT-0229): a held net's guides are kept aside and come back with its wire
proc held_wires::take_guides {net} {
    variable guides
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides $net $kept
    $net clearGuides
}

proc held_wires::give_guides {net} {
    variable guides
    foreach kept [dict get $guides $net] {
        lassign $kept layer via_layer x0 y0 x1 y1 congested to_term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    dict unset guides $net
}

# Hold every regular net that has wires
proc held_wires::hold {block} {
    variable held
    variable guides
    set held {}
    set guides [dict create]
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr shapes [special_copy $net $wire]
        $wire detach
        take_guides $net
        $net setSpecial
        lappend held $net $wire
    }
    puts "held wires: [expr {[llength $held] / 2}] nets held as $shapes fixed shapes"
}

# Guides along a wire's own shapes, half a micron wider on each side, with
# both layers of each via: they reach every pin that the wire reached. A
# net's stored guides can miss its own driver (DRT-0218 on a freed net whose
# guides the last route had written back).
proc held_wires::guides_along {net wire} {
    set margin [expr {[[[ord::get_db] getTech] getDbUnitsPerMicron] / 2}]
    # Guides lie on the global router's cells, as the stored ones do
    set grid [[$net getBlock] getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x_origin [lindex $xs 0]
    set y_origin [lindex $ys 0]
    set x_pitch [expr {[lindex $xs 1] - $x_origin}]
    set y_pitch [expr {[lindex $ys 1] - $y_origin}]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $itr begin $wire
    set boxes {}
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            set box [$shape getBox]
            set x0 [expr {$x_origin + (([$box xMin] - $margin - $x_origin) / $x_pitch) * $x_pitch}]
            set y0 [expr {$y_origin + (([$box yMin] - $margin - $y_origin) / $y_pitch) * $y_pitch}]
            set x1 [expr {$x_origin + (([$box xMax] + $margin - $x_origin + $x_pitch - 1) / $x_pitch) * $x_pitch}]
            set y1 [expr {$y_origin + (([$box yMax] + $margin - $y_origin + $y_pitch - 1) / $y_pitch) * $y_pitch}]
            foreach layer $layers {
                dict set boxes [list $layer $x0 $y0 $x1 $y1] 1
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    $net clearGuides
    foreach key [dict keys $boxes] {
        lassign $key layer x0 y0 x1 y1
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    return [dict size $boxes]
}

# Give one held net back to the router: its shapes and its old wire go, and
# it is guided along that wire
proc held_wires::free {net} {
    variable held
    variable guides
    set index [lsearch -exact $held $net]
    if {$index < 0 || $index % 2} {
        return 0
    }
    set wire [lindex $held [expr {$index + 1}]]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    dict unset guides $net
    guides_along $net $wire
    odb::dbWire_destroy $wire
    set held [lreplace $held $index [expr {$index + 1}]]
    return 1
}

proc held_wires::is_held {net} {
    variable held
    set index [lsearch -exact $held $net]
    return [expr {$index >= 0 && $index % 2 == 0}]
}

# Every held net takes its own wire back. A held net that the router gave a
# wire of its own would mean that it was routed again: that stops the stage.
proc held_wires::release {} {
    variable held
    set count 0
    foreach {net wire} $held {
        if {[$net getWire] ne "NULL"} {
            error "held wires: [$net getName] was routed while held"
        }
        $net destroySWires
        $net clearSpecial
        $wire attach $net
        give_guides $net
        incr count
    }
    set held {}
    puts "held wires: $count nets released with their own wires"
}
