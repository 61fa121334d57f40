# ==============================================================================
# top_power_grid.tcl : rails, straps, mesh and SRAM supply of qm_top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_bumps.tcl]

read_db $::env(TOP_INPUT)
set block [current_block]
set tech  [[ord::get_db] getTech]

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Partition mesh
# ==============================================================================

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set pipes    [instances_of qm_pipe]
set pipe_master [[lindex $pipes 0] getMaster]

lassign [strap_pattern $pipe_master M8] pitch_m8 vdd_m8 vss_m8 width_m8
lassign [strap_pattern $pipe_master M9] pitch_m9 vdd_m9 vss_m9 width_m9
set gap_m8   [expr {abs($vdd_m8 - $vss_m8) - $width_m8}]
set gap_m9   [expr {abs($vdd_m9 - $vss_m9) - $width_m9}]
set first_m8 [expr {$vss_m8 < $vdd_m8 ? "GROUND" : "POWER"}]
set first_m9 [expr {$vss_m9 < $vdd_m9 ? "GROUND" : "POWER"}]
set low_m8   [expr {min($vss_m8, $vdd_m8)}]
set low_m9   [expr {min($vss_m9, $vdd_m9)}]

set pairs_m9 0
foreach mterm [$pipe_master getMTerms] {
    if {[$mterm getName] ne "VSS"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                incr pairs_m9
            }
        }
    }
}

# ==============================================================================
# Standard-cell grid and mesh
# ==============================================================================

# Rails on M1 and M2, straps on M5 and M6 over the spine, the strip, the
# margins and the channels. Partitions block the straps with their own M5
# and M6. The M8 and M9 mesh has the partitions' pitch, widths and order, and
# M9 carries the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(TOP_PDN_PITCH_M5) -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_PDN_PITCH_M6) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5   -pitch $::env(TOP_PDN_PITCH_M7) -offset 2.0

# All partitions sit at one height, so one set of M8 rows lines up with the
# M8 pins of all four. pdngen places a strap by its centre from the core
# edge.
lassign [[lindex $pipes 0] getLocation] pipe_x pipe_y
set row_m8 [expr {[microns $pipe_y] + $low_m8 + $width_m8 / 2 - $core_y0}]
set row_m8 [expr {$row_m8 - $pitch_m8 * floor($row_m8 / $pitch_m8)}]
add_pdn_stripe -grid top -layer M8 -width $width_m8 -spacing $gap_m8 -pitch $pitch_m8 \
    -offset $row_m8 -starts_with $first_m8

# The strip lies below the lowest M8 row, so it gets a pair of its own,
# centred between the core edge and the partitions.
set strip_depth [expr {[microns $pipe_y] - $core_y0}]
set strip_pair  [expr {2 * $width_m8 + $gap_m8}]
if {$strip_pair > $strip_depth} {
    error [format "qm_top: the strip of %.3f um holds no M8 pair of %.3f um" $strip_depth $strip_pair]
}
add_pdn_stripe -grid top -layer M8 -width $width_m8 -spacing $gap_m8 -pitch $pitch_m8 \
    -offset [expr {($strip_depth - $strip_pair + $width_m8) / 2}] -number_of_straps 1 -starts_with $first_m8

# Where the partition pitch is a whole number of strap pitches, one set of
# M9 columns over the die lands on the straps of all four partitions.
# Otherwise each partition gets its own set, on its straps.
set centre_m9 [expr {$low_m9 + $width_m9 / 2}]
set pipe_pitch [microns [expr {[lindex [[lindex $pipes 1] getLocation] 0] - [lindex [[lindex $pipes 0] getLocation] 0]}]]
set pitches [expr {$pipe_pitch / $pitch_m9}]
if {abs($pitches - round($pitches)) < 1e-6} {
    set column [expr {[microns [lindex [[lindex $pipes 0] getLocation] 0]] + $centre_m9 - $core_x0}]
    set column [expr {$column - $pitch_m9 * floor($column / $pitch_m9)}]
    add_pdn_stripe -grid top -layer M9 -width $width_m9 -spacing $gap_m9 -pitch $pitch_m9 \
        -offset $column -starts_with $first_m9
    puts [format "qm_top: one M9 mesh every %.3f um over the die, %d pitches a partition" $pitch_m9 [expr {round($pitches)}]]
} else {
    foreach pipe $pipes {
        lassign [$pipe getLocation] pipe_x pipe_y
        add_pdn_stripe -grid top -layer M9 -width $width_m9 -spacing $gap_m9 -pitch $pitch_m9 \
            -offset [expr {[microns $pipe_x] + $centre_m9 - $core_x0}] \
            -number_of_straps $pairs_m9 -starts_with $first_m9
    }
    puts [format "qm_top: M9 columns every %.3f um for each partition" $pitch_m9]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# A stack from M5 straight to M8 leaves M6 landing pads 1.5 um tall, which
# break the deck's 640 nm limit on M6 (M6.W.2), so each layer joins the next,
# as in the partition. The cut pitches keep the V6 to V8 arrays at the deck's
# spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM supply
# ==============================================================================

# The register files bring VDD and VSS out on M4. The top's straps stop at
# the halo, so the macro grid carries its own M5 to M7 up to the M8 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(TOP_MACROS) \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe  -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe  -grid sram -layer M7 -width 0.544 -spacing 0.5   -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.114

# The strap ends stay clear of the partitions' north and south edges.
# pdngen otherwise ends them on M5 96 nm from the partition, over the
# partition's own M5 pins, and the router cannot leave those pins. The gap
# is smaller than the row halo: with the whole halo kept clear, the first
# row's outer rail lay on the keep-out's edge, got no via, and the spine's
# first row read 33 mV of VSS drop (run top 09). A channel strap that falls
# on a partition's east or west edge is kept 0.2 um clear of it as well (a
# VSS strap overlapped u_pipe1's east edge by 84 nm on the 11.34 um
# partition).
set keep_outs {}
set m5 [$tech findLayer M5]
set side [dbu 0.2]
set band [dbu $::env(TOP_M5_EDGE_GAP)]
if {$::env(TOP_M5_EDGE_GAP) >= $::env(TOP_ROW_HALO) - 0.5} {
    error "qm_top: an M5 edge gap of $::env(TOP_M5_EDGE_GAP) um leaves the first rows' rails without vias"
}
foreach pipe $pipes {
    set box [$pipe getBBox]
    lappend keep_outs [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] - $side}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $band}]]
}

pdngen

foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
}

# ==============================================================================
# Joints to the partition pins
# ==============================================================================

# pdngen stops every strap short of a partition. Each M8 and M9 pin of a
# partition is joined on its own line to the nearest shape of its net beyond
# each end, a top strap or the pin of the next partition. An M8 joint runs
# one strap width into the pin. On M9 the top's strap runs on over the whole
# pin, so that the bumps over a partition lie on the top's own mesh.
set reach [dbu 20.0]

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

proc pin_boxes {inst net_name layer_name} {
    lassign [$inst getLocation] x y
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    return $boxes
}

set joints 0
set unjoined {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach layer_name {M8 M9} {
        set layer [$tech findLayer $layer_name]
        set pins {}
        foreach pipe $pipes {
            lappend pins {*}[pin_boxes $pipe $net_name $layer_name]
        }
        set others [concat [supply_boxes $net $layer_name] $pins]
        set swire [odb::dbSWire_create $net ROUTED]

        # Along M8 the line is y and the run x; along M9 the other way
        set along [expr {$layer_name eq "M8" ? 0 : 1}]
        foreach pin $pins {
            set lo [lindex $pin $along]
            set hi [lindex $pin [expr {$along + 2}]]
            set below {}
            set above {}
            foreach other $others {
                if {[lindex $other [expr {1 - $along}]] != [lindex $pin [expr {1 - $along}]]
                    || [lindex $other [expr {3 - $along}]] != [lindex $pin [expr {3 - $along}]]} {
                    continue
                }
                set other_lo [lindex $other $along]
                set other_hi [lindex $other [expr {$along + 2}]]
                if {$other_hi < $lo && $lo - $other_hi <= $reach && ($below eq "" || $other_hi > $below)} {
                    set below $other_hi
                }
                if {$other_lo > $hi && $other_lo - $hi <= $reach && ($above eq "" || $other_lo < $above)} {
                    set above $other_lo
                }
            }
            # A short strap that the partition's grid adds over a macro has
            # no top strap on its line. It is joined to the rest of its net
            # inside the partition, so only full-length pins must be joined.
            if {$below eq "" && $above eq ""} {
                if {$hi - $lo < $reach} {
                    puts "qm_top: short partition pin left to its partition, $net_name $layer_name [microns [lindex $pin 0]] [microns [lindex $pin 1]]"
                } else {
                    lappend unjoined "$net_name $layer_name [microns [lindex $pin 0]] [microns [lindex $pin 1]]"
                }
                continue
            }
            set overlap [dbu $width_m8]
            set runs [list $below [expr {$lo + $overlap}] [expr {$hi - $overlap}] $above]
            if {$along == 1} {
                set runs [list [expr {$below eq "" ? $lo : $below}] [expr {$above eq "" ? $hi : $above}]]
            }
            foreach {from to} $runs {
                if {$from eq "" || $to eq ""} {
                    continue
                }
                if {$along == 0} {
                    odb::dbSBox_create $swire $layer $from [lindex $pin 1] $to [lindex $pin 3] STRIPE
                } else {
                    odb::dbSBox_create $swire $layer [lindex $pin 0] $from [lindex $pin 2] $to STRIPE
                }
                incr joints
            }
        }
    }
}
puts "qm_top: $joints joints from the mesh to the partition pins"

# ==============================================================================
# Checks
# ==============================================================================

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0 || [llength $unjoined] > 0} {
    error "qm_top: supply pins left open: [lrange $loose 0 9]; partition pins unjoined: [lrange $unjoined 0 9]"
}

# No M5 supply shape may reach into the gap over a partition's pins
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            foreach pipe $pipes {
                set edge [$pipe getBBox]
                if {[$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax]
                    && [$box yMax] > [$edge yMin] - $band && [$box yMin] < [$edge yMax] + $band} {
                    incr intruders
                }
            }
        }
    }
}
if {$intruders > 0} {
    error "qm_top: $intruders M5 supply shapes reach into the gaps over the partitions' pins"
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# ==============================================================================
# Bumps
# ==============================================================================

# The sign-off configuration includes the committed copy of this list, which
# must be brought up to date whenever the grid moves
set pipe_box [[lindex $pipes 0] getBBox]
set origin_x [expr {[microns [$pipe_box xMin]] + $vdd_m9 + $width_m9 / 2}]
set bumps    [bump_array $pitch_m9 $origin_x $pipe_pitch]
set sources  [bump_sources $bumps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]]
write_bump_sources $build/bumps.toml $sources "the bumps over the die"

# The partition's sign-off feeds it at the bumps over it, so that its figure
# holds the drop in its own mesh between them. Every partition must see the
# same bumps.
set over_pipe [block_bumps $bumps [lindex $pipes 0]]
foreach pipe [lrange $pipes 1 end] {
    if {[block_bumps $bumps $pipe] ne $over_pipe} {
        error "qm_top: [$pipe getName] lies under other bumps than [[lindex $pipes 0] getName]"
    }
}
set pipe_straps  [dict create VDD [master_m9_straps $pipe_master VDD] VSS [master_m9_straps $pipe_master VSS]]
set pipe_sources [bump_sources $over_pipe $pipe_straps]
write_bump_sources $build/pipe_bumps.toml $pipe_sources "the bumps over each partition, in its own frame"

foreach {copy committed} [list $build/bumps.toml signoff/qm_top.bumps.toml $build/pipe_bumps.toml signoff/qm_pipe.bumps.toml] {
    if {![file exists $committed] || [exec cat $committed] ne [exec cat $copy]} {
        puts "qm_top: $committed differs from the grid's bumps; copy $copy there before sign-off"
    }
}

save_stage
