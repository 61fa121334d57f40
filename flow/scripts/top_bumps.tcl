# ==============================================================================
# top_bumps.tcl : supply bump array and its feed points on M9
# ==============================================================================

# Bumps sit on a square array over the whole die, VDD and VSS alternating
# in both directions. The pitch is a whole number of M9 strap pairs, so
# every pad lands on the same pattern of straps. Columns start on the first
# VDD strap of the west partition, and the pattern starts again at each
# partition pitch, so every partition lies under the same bumps even where
# the pitch holds an odd number of columns. The rows are centred on the die, so that
# the outer rows lie as near the north and south edges as the pads allow.
# With one row along the partitions' middle instead, the last row lay 29 um
# below the north edge, and the spine's SRAMs there read 17 mV of VDD drop
# through M9 alone (run top 09).
proc bump_array {pair_pitch origin_x period} {
    set block  [current_block]
    set die    [$block getDieArea]
    set width  [microns [$die xMax]]
    set height [microns [$die yMax]]
    set pitch  [expr {$pair_pitch * $::env(TOP_BUMP_PAIRS)}]
    set edge   [expr {$::env(TOP_BUMP_PAD) / 2.0}]
    set repeat [expr {round($period / $pitch)}]
    if {abs($repeat * $pitch - $period) > 1e-3} {
        error [format "qm_top: the bump pitch %.3f um does not divide the partition pitch %.3f um" $pitch $period]
    }

    set skipped [expr {int(floor(($origin_x - $edge) / $pitch))}]
    set first_x [expr {$origin_x - $pitch * $skipped}]
    set rows    [expr {int(floor(($height - 2 * $edge) / $pitch)) + 1}]
    set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

    set bumps {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_y + $row * $pitch}]
        set column [expr {-$skipped}]
        for {set x $first_x} {$x <= $width - $edge + 1e-6} {set x [expr {$x + $pitch}]} {
            set phase [expr {(($column % $repeat) + $repeat) % $repeat}]
            set net   [expr {($row + $phase) % 2 ? "VSS" : "VDD"}]
            lappend bumps [list $net $x $y]
            incr column
        }
    }
    puts [format "qm_top: %d bumps every %.2f um (%d M9 pairs), %d rows from %.2f um" \
        [llength $bumps] $pitch $::env(TOP_BUMP_PAIRS) $rows $first_y]
    return $bumps
}

# M9 strap boxes of a supply net, in dbu
proc m9_straps {net_name} {
    set straps {}
    set net [[current_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# M9 strap pins of a supply net of a block's abstract, in its own dbu
proc master_m9_straps {master net_name} {
    set straps {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M9" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# The bumps whose pads are centred over a block, in the block's own microns
proc block_bumps {bumps inst} {
    set box [$inst getBBox]
    set x0  [microns [$box xMin]]
    set y0  [microns [$box yMin]]
    set x1  [microns [$box xMax]]
    set y1  [microns [$box yMax]]
    set over {}
    foreach bump $bumps {
        lassign $bump net x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            lappend over [list $net [format %.3f [expr {$x - $x0}]] [format %.3f [expr {$y - $y0}]]]
        }
    }
    return $over
}

# A bump feeds the straps of its net under its pad, at three points along
# each, which stands for the pad's contact better than a single point.
# straps holds the strap boxes of VDD and VSS in the bumps' frame.
proc bump_sources {bumps straps} {
    set half    [dbu [expr {$::env(TOP_BUMP_PAD) / 2.0}]]
    set spacing [dbu [expr {$::env(TOP_BUMP_PAD) / 4.0}]]
    set sources [dict create VDD {} VSS {}]
    set bare 0
    foreach bump $bumps {
        lassign $bump net x y
        set x [dbu $x]
        set y [dbu $y]
        set fed 0
        foreach strap [dict get $straps $net] {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $half || $y < $y0 || $y > $y1} {
                continue
            }
            foreach offset [list -$spacing 0 $spacing] {
                set point [expr {$y + $offset}]
                if {$point > $y0 && $point < $y1} {
                    dict lappend sources $net [list $centre $point]
                    set fed 1
                }
            }
        }
        if {!$fed} {
            incr bare
        }
    }
    if {$bare > 0} {
        error "qm_top: $bare bumps have no M9 strap of their net under the pad"
    }
    return $sources
}

# The sign-off configuration takes the feed points as [power] sources
proc write_bump_sources {file_name sources what} {
    set file [open $file_name w]
    puts $file "# Generated by flow/scripts/top_bumps.tcl from the power grid of qm_top:"
    puts $file "# $what, each feeding the M9 straps of its net under its pad"
    puts $file ""
    puts $file "\[power\]"
    foreach net {VDD VSS} {
        set points [lmap point [dict get $sources $net] {
            format {["M9", %.3f, %.3f]} [microns [lindex $point 0]] [microns [lindex $point 1]]
        }]
        puts $file "sources.$net = \["
        puts $file "    [join $points ",\n    "],"
        puts $file "\]"
        puts [format "qm_top: %d feed points on %s" [llength $points] $net]
    }
    close $file
}
