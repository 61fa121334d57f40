# ==============================================================================
# top_routed_eco.tcl : clock leaf splits and hold cells on the routed top
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] held_wires.tcl]

# Every library is read before the constraints: OpenSTA links the netlist at
# the first constraint, and a cell whose library comes later stays untimed.
# Read after them, the SRAM flavour left the port buffers and the hold cells
# of that flavour out of this stage's timing, so it missed hold at partition
# inputs that sign-off found 3.5 ps short (run top 12).
set ::clock_tree_built 1
read_db $::env(TOP_INPUT)
read_timing_libraries {SS FF}
read_sram_vt_libraries $platform {SS FF}

set block   [current_block]
set db      [ord::get_db]
set reports $build/reports
set spef    $::env(TOP_ECO_SPEF)
file mkdir $reports

foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
set ::QM_MODE func
read_constraints
puts "qm_top: slack of the routed top"
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Decap gives way to the new cells and is placed again before the route.
# With TOP_ECO_LOCAL_DECAP set, only the decap around each new cell gives
# way (remove_fillers takes the decap cells too): placed again everywhere,
# it met the wires that stay at 300 to 1,500 places, and the second pass's
# route stopped on a pin left without access (DRT-1231, run top 12). The incremental global route starts ahead of
# every edit, so that it sees all of them.
set local_decap [expr {[info exists ::env(TOP_ECO_LOCAL_DECAP)] && $::env(TOP_ECO_LOCAL_DECAP)}]
if {$local_decap} {
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
} else {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[string match DECAP_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# ==============================================================================
# Timing of touched nets
# ==============================================================================

# Nets whose pins change lose their routed parasitics: every net is
# estimated from the placement, and the routed SPEF, without the touched
# nets, is read over the estimates.
set touched [dict create]

proc touch {net} {
    dict set ::touched [string map {\\ {}} [$net getName]] 1
}

proc spef_without_touched {path} {
    set input  [open $::spef]
    set output [open $path w]
    set dropped {}
    set skip 0
    set in_map 0
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
            if {[dict exists $::touched [string map {\\ {}} $name]]} {
                dict set dropped $index 1
            }
        } elseif {[regexp {^\*D_NET\s+\*(\d+)\s} $line -> index]} {
            set in_map 0
            set skip [dict exists $dropped $index]
        }
        if {!$skip} {
            puts $output $line
        }
        if {$skip && [string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $input
    close $output
    return [dict size $dropped]
}

# The router takes clock leaves down to M2 to M4 like signal nets (the
# buckets' level 16 leaf: 59 of its 87 wire segments on M2 and M3, 3.7 kohm
# in all), so touched clock nets are estimated with M3's resistance.
proc retime {} {
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
    set filtered $::build/$::stage.kept.spef
    set dropped [spef_without_touched $filtered]
    foreach corner {SS FF} {
        read_spef -corner $corner $filtered
    }
    file delete $filtered
    puts "qm_top: [dict size $::touched] touched nets estimated from the placement, $dropped left out of the routed SPEF"
}

# ==============================================================================
# Clock leaf splits
# ==============================================================================

# The tree builder bounds a leaf's diameter, not its routed slew, and the
# routed wire, not the driver, sets it: the SLVT flavour moved the buckets'
# level 16 leaf only from 96.1 to 93.5 ps at SS (run top 11), which sign-off
# read as 90.2 ps at TT against 60. A leaf over TOP_ECO_LEAF_SLEW at SS is
# cut along the longer side of its sinks' box. Each part but the one nearest
# the driver gets a copy of the driver, fed from the driver's input net and
# placed at the part's centre, so every sink keeps the same number of stages.
proc leaf_sinks {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load] || [[$load getMaster] isBlock]} {
            return {}
        }
        lappend sinks $iterm
    }
    return $sinks
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [get_property [pin_of $iterm] slew_max]
        if {![string is double -strict $slew]} {
            error "qm_top: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        lassign [[$item getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc split_leaf {driver sinks parts} {
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -command [list apply {{axis first second} {
        expr {[lindex [[$first getInst] getLocation] $axis] - [lindex [[$second getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set size [expr {int(ceil([llength $ordered] / double($parts)))}]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        lappend groups [lrange $ordered $first [expr {$first + $size - 1}]]
    }

    lassign [$driver getLocation] driver_x driver_y
    set kept ""
    set nearest 1e30
    foreach group $groups {
        lassign [centre $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set kept $group
        }
    }

    set input [[$driver findITerm A] getNet]
    touch $input
    touch [[$driver findITerm Y] getNet]
    set clones {}
    foreach group $groups {
        if {$group eq $kept} {
            continue
        }
        set index [incr ::split_count]
        set clone [odb::dbInst_create $::block [$driver getMaster] clkbuf_split_$index]
        set net [odb::dbNet_create $::block clknet_split_$index]
        $net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        touch $net
        lappend clones $clone
        lappend ::new_cells $clone
    }
    return $clones
}

# A second pass numbers its copies on from the first pass's
set limit $::env(TOP_ECO_LEAF_SLEW)
set new_cells {}
set split_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_split_(\d+)$} [$inst getName] -> index]} {
        set split_count [expr {max($split_count, $index)}]
    }
}
set first_split $split_count
set leaves 0
set splits {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} {
        continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] < 2} {
        continue
    }
    incr leaves
    set slew [worst_slew $sinks]
    if {$slew > $limit} {
        lappend splits [list $inst $sinks $slew]
    }
}
# With TOP_ECO_LEAF_SPLIT at 0 the leaves are only reported: the splits of
# run top 14 moved the buckets' scan paths by their skew, 122 scan inputs
# took hold cells in the buckets' crowded rows, and the route stuck at 500
# markers there
set split_leaves [expr {$::env(TOP_ECO_LEAF_SPLIT) != 0}]
if {!$split_leaves} {
    foreach split $splits {
        lassign $split inst sinks slew
        puts [format "qm_top: clock leaf %s, %d sinks at %.1f ps at SS, left whole" [$inst getName] [llength $sinks] $slew]
    }
    set splits {}
}
foreach split $splits {
    lassign $split inst sinks slew
    # A half keeps about the whole leaf's span on one axis: the buckets'
    # level 0 leaf, 73.3 ps at SS split in two, kept 71.2 ps at TT in the
    # half left to its own buffer (run top 13), so a leaf over 1.4 times the
    # limit is cut in three
    set parts [expr {$slew > 1.4 * $limit ? 3 : 2}]
    set clones [split_leaf $inst $sinks $parts]
    puts [format "qm_top: clock leaf %s, %d sinks at %.1f ps at SS, split in %d: %s" \
        [$inst getName] [llength $sinks] $slew $parts [join [lmap clone $clones {$clone getName}] ", "]]
}
puts [format "qm_top: %d of %d clock leaves over %.1f ps at SS split, %d buffers added" \
    [llength $splits] $leaves $limit [expr {$split_count - $first_split}]]

# ==============================================================================
# Legalization
# ==============================================================================

# New cells keep one site free on each side, so that they do not take the
# pin access of a neighbour whose wires stay (DRT-1231). Every other cell is
# held.
# Decap within reach microns and rows rows of a new cell
proc clear_decap {cells microns rows} {
    set row_height [dbu 0.27]
    set reach [dbu $microns]
    set windows [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $row_height - $rows}]} {$row <= [$box yMax] / $row_height + $rows} {incr row} {
            dict lappend windows $row [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows * $row_height}] \
                                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows * $row_height}]]
        }
    }
    set cleared 0
    foreach inst [$::block getInsts] {
        if {![string match DECAP_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        if {![dict exists $windows $row]} {
            continue
        }
        foreach window [dict get $windows $row] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    puts "qm_top: $cleared decap cells cleared within $microns um and $rows rows of [llength $cells] new cells"
}

# Hold cells crowd at the partitions' pins: where the cleared windows leave
# them no room (DPL-0036, 280 of 322 cells at 2 um and 2 rows), the windows
# grow and the placement runs again.
proc place_new_cells {} {
    set windows {{2.0 2} {6.0 6} {18.0 18}}
    for {set attempt 0} {1} {incr attempt} {
        if {$::local_decap} {
            clear_decap $::new_cells {*}[lindex $windows $attempt]
        }
        if {![catch {place_new_cells_once} message]} {
            return
        }
        if {!$::local_decap || ![string match *DPL-0036* $message] || $attempt + 1 >= [llength $windows]} {
            error $message
        }
        puts "qm_top: placement of the new cells failed, decap cleared further"
    }
}

proc place_new_cells_once {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set moving [lmap inst $::new_cells {string map {[ \\[ ] \\]} [$inst getName]}]
    if {[llength $moving]} {
        set_placement_padding -left 1 -right 1 -instances [get_cells $moving]
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error $message
    }
}

if {[llength $new_cells]} {
    place_new_cells
    retime
    foreach split $splits {
        lassign $split inst sinks slew
        puts [format "qm_top: %s, worst sink slew at SS %.1f ps routed, %.1f ps estimated after the split" \
            [$inst getName] $slew [worst_slew $sinks]]
    }
}

# ==============================================================================
# Hold cells
# ==============================================================================

# Hold is judged with scan_en free, so that shift paths count too. A
# partition input under TOP_ECO_HOLD_TARGET_PIPE at FF, or another endpoint
# under TOP_ECO_HOLD_TARGET, gets a slow buffer ahead of its pin where its
# setup slack at SS is at least TOP_ECO_SETUP_GUARD. At the partitions'
# inputs sign-off read hold 3.7 ps below this flow's figure (run top 11),
# where port buffers were already at the slowest flavour. A scan input
# takes TOP_ECO_HOLD_TARGET_SCAN: its path has no logic, so the split
# leaves' skew, which the estimate gets wrong, is all of its margin (one
# read 1.0 ps here and -3.25 ps routed on run top 13, and 18 scan inputs fell
# under 8 ps after that change against 2 before it), and a shift path has
# setup to spare.
set hold_cell   BUFx2_ASAP7_75t_SRAM
set target      $::env(TOP_ECO_HOLD_TARGET)
set pipe_target $::env(TOP_ECO_HOLD_TARGET_PIPE)
set scan_target $::env(TOP_ECO_HOLD_TARGET_SCAN)
set guard       $::env(TOP_ECO_SETUP_GUARD)
set hold_count  0
set skipped     {}

proc hold_misses {} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max [expr {max($::target, $::pipe_target, $::scan_target)}] -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set slack [get_property $path slack]
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] eq "qm_pipe"} {
            set wanted $::pipe_target
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set wanted $::scan_target
        } else {
            set wanted $::target
        }
        if {$slack < $wanted} {
            lappend misses [list $pin $slack]
        }
    }
    return $misses
}

proc setup_slack {pin} {
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e30
    }
    return [get_property [lindex $paths 0] slack]
}

for {set pass 0} {$pass < 3} {incr pass} {
    unset_case_analysis [get_ports scan_en]
    unset -nocomplain ::QM_MODE
    read_constraints
    set misses [hold_misses]
    if {[llength $misses] == 0} {
        break
    }
    set ::QM_MODE func
    read_constraints
    set inserted 0
    foreach miss $misses {
        lassign $miss pin slack
        set pin_name [get_full_name $pin]
        set setup [setup_slack $pin]
        if {$setup < $guard} {
            lappend skipped $pin_name
            puts [format "qm_top: hold %.1f ps at %s left, setup slack %.1f ps" $slack $pin_name $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        touch [$iterm getNet]
        incr hold_count
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name hold_eco_ -net_name hold_eco_net_
        set inst [[net_driver [$iterm getNet]] getInst]
        lappend new_cells $inst
        touch [[$inst findITerm Y] getNet]
        incr inserted
        puts [format "qm_top: hold %.1f ps, setup %.1f ps at %s: %s added" $slack $setup $pin_name [$inst getName]]
    }
    if {$inserted == 0} {
        break
    }
    place_new_cells
    retime
}

unset_case_analysis [get_ports scan_en]
unset -nocomplain ::QM_MODE
read_constraints
set left [hold_misses]
puts [format "qm_top: %d hold cells added, %d endpoints left under target at FF" $hold_count [llength $left]]
report_worst_slack -min
set ::QM_MODE func
read_constraints
report_worst_slack -max
report_tns

# ==============================================================================
# Route
# ==============================================================================

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $touched [string map {\\ {}} [$net getName]]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "qm_top: $rerouted nets routed again"

# With decap cleared only around the new cells, the gaps take filler, which
# has no metal: the wires that stay were routed beside the old decap's M1,
# and new decap in those gaps would meet them.
if {$local_decap} {
    set fillers {}
    foreach flavour {R L SL} {
        lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement -prefix FILLER_ $fillers
} else {
    set decaps {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
            lappend decaps ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement -prefix DECAP_ $decaps
}
global_connect
check_supplies
check_placement -verbose

# With TOP_ECO_HELD_WIRES set, only the changed nets are routed and every
# other net is held (held_wires.tcl). Run top 13 so routed 1,821 nets to 9
# markers, but sign-off then found 3 shorts and 578 spacing
# and end-of-line violations between new wires and held clock wires, which
# the router does not check against held wiring as it does against its
# own. Without it the router works the whole die, as on run top 12 (clean).
set held_mode [expr {[info exists ::env(TOP_ECO_HELD_WIRES)] && $::env(TOP_ECO_HELD_WIRES)}]
if {$held_mode} {
    # The pin access that the last route stored in the database is cleared, since
    # the router, writing its own back, stopped on it with held nets (signal 11 in
    # odb::dbITerm::setAccessPoint); it computes access for the changed nets' pins.
    set access_indices {}
    foreach inst [$block getInsts] {
        dict set access_indices [$inst getPinAccessIdx] 1
        $inst setPinAccessIdx 0
    }
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $access_indices] {
                $master clearPinAccess $index
            }
        }
    }
    held_wires::hold $block
}

# A held wire that crosses a new cell's pins on M1 to M3 leaves the cell
# without access: the first route of this stage stalled at 97 markers after
# seven passes, between new wires and held ones. Such nets are freed first.
proc free_near_new_cells {} {
    set bucket [dbu 2.0]
    set margin [dbu 0.2]
    set cells [dict create]
    foreach inst $::new_cells {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $area x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                dict lappend cells $bx,$by $area
            }
        }
    }
    set low {M1 M2 M3}
    set freed 0
    set nets {}
    foreach {net wire} $held_wires::held {
        set near 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer ni $low} {
                    continue
                }
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                for {set bx [expr {$x0 / $bucket}]} {!$near && $bx <= $x1 / $bucket} {incr bx} {
                    for {set by [expr {$y0 / $bucket}]} {!$near && $by <= $y1 / $bucket} {incr by} {
                        if {![dict exists $cells $bx,$by]} {
                            continue
                        }
                        foreach area [dict get $cells $bx,$by] {
                            lassign $area cx0 cy0 cx1 cy1
                            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                                set near 1
                                break
                            }
                        }
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            lappend nets $net
        }
    }
    foreach net $nets {
        held_wires::free $net
        incr ::rerouted
        incr freed
    }
    puts "qm_top: $freed held nets with wires over new cells freed"
}
if {$held_mode} {
    free_near_new_cells
}

# Nets named by the route's markers
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $names]
}

# Rounds: a route whose markers name held nets would free them and route
# again, but the router stopped inside a second round twice on run top 13
# (DRT-0218 on a freed net's stored guides, then DRT-0053 with guides along
# the old wire), so one round is run. Its markers had fallen to 6 and 9 by
# the eighth pass and moved little after the fifth, so it stops there; what
# it leaves is for sign-off's drc to judge. The router does not write its
# guides back (the updated guides of one net read as unconnected).
set round 0
set rounds 1
# A revision whose partition views ask for no cell keeps the route it
# started from: the router would otherwise work the whole die for nothing
if {[llength $new_cells] == 0 && $rerouted == 0} {
    puts "qm_top: no cell added and no net touched, the route is kept"
    set rounds 0
}
while {$round < $rounds} {
    set last [expr {$round + 1 == $rounds}]
    set end_iter [expr {$held_mode ? min(8, $::env(TOP_DRT_END_ITER)) : $::env(TOP_DRT_END_ITER)}]
    file delete $reports/$stage.drc.rpt

    # A route that stops on a pin without access (DRT-1231) is run again with
    # the wires of every net of that cell and its neighbours freed
    set attempts 0
    while {[catch {detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1 \
                       -droute_end_iter $end_iter} message]} {
        if {![string match *DRT-1231* $message] || [incr attempts] > 3} {
            error "qm_top: detailed route failed: $message"
        }
        set log [open $build/logs/$stage.log]
        set pin ""
        while {[gets $log line] >= 0} {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
        }
        close $log
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "qm_top: detailed route stopped at pin '$pin', which names no cell"
        }
        lassign [$inst getLocation] x y
        set freed 0
        foreach other [$block getInsts] {
            lassign [$other getLocation] other_x other_y
            if {abs($other_x - $x) > [dbu 2.0] || abs($other_y - $y) > [dbu 0.54]} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[held_wires::free $net]} {
                    incr rerouted
                    incr freed
                } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
            }
        }
        puts "qm_top: detailed route stopped at $pin, $freed nets around it freed"
    }

    set names [marker_nets $reports/$stage.drc.rpt]
    if {[llength $names] == 0 || $last} {
        break
    }
    set freed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [held_wires::free $net]} {
            incr rerouted
            incr freed
        }
    }
    puts "qm_top: route round $round ended with markers on [llength $names] nets, $freed held nets freed"
    if {$freed == 0} {
        break
    }
    incr round
}
if {$held_mode} {
    held_wires::release
}

# ==============================================================================
# Counts
# ==============================================================================

set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match DECAP_* $name] || [string match FILLER_* $name]} {
        continue
    }
    if {![info exists start_cell($name)]} {
        incr added
    } elseif {[lindex $start_cell($name) 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "qm_top: routed change: %d clock buffers and %d hold cells added (%d cells), %d moved, %d nets routed again" \
    [expr {$split_count - $first_split}] $hold_count $added $moved $rerouted]

save_stage
