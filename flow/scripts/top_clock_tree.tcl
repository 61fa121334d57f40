# ==============================================================================
# top_clock_tree.tcl : core clock trunk, spine tree and timing repair
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# top_cts.py has read the stage's input already, to set the tree builder's
# leaf limit
if {[ord::get_db_block] eq "NULL"} {
    error "qm_top: the clock tree stage runs from top_cts.py, which reads its input"
}
read_timing_libraries {SS FF}
read_constraints
set block  [current_block]
set db     [ord::get_db]
set tech   [$db getTech]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

# ==============================================================================
# SRAM clock pins off
# ==============================================================================

set sram_clock_pins [take_off_clock_pins [instances_of fakeregfile_128x64]]
puts "qm_top: [llength $sram_clock_pins] SRAM clock pins taken off for the tree"

# ==============================================================================
# Trunk geometry
# ==============================================================================

# The floorplan holds the trunk's tracks with obstructions on M5 and M6,
# which are lifted now that the trunk's nets exist
set lifted 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
        odb::dbObstruction_destroy $obstruction
        incr lifted
    }
}
if {$lifted != 2} {
    error "qm_top: $lifted trunk reservations found, 2 expected"
}

set core      [$block getCoreArea]
set die       [$block getDieArea]
set centre_x  [expr {[microns [$die xMax]] / 2}]
set pipe_box  [[lindex [instances_of qm_pipe] 0] getBBox]
set strip_y   [expr {([microns [$core yMin]] + [microns [$pipe_box yMin]] - $::env(TOP_ROW_HALO)) / 2}]
set spine_y   [expr {[microns [$pipe_box yMax]] + $::env(TOP_ROW_HALO) + 1.0}]

set clk_port  [$block findBTerm clk]
set clk_net   [$clk_port getNet]
set port_box  [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set port_x    [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Partition clock pins, west to east
set pipe_pins {}
foreach pipe [instances_of qm_pipe] {
    set iterm [$pipe findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend pipe_pins [list $iterm [microns $x]]
}
if {[llength $pipe_pins] != 4} {
    error "qm_top: [llength $pipe_pins] partition clock pins, 4 planned"
}

proc trunk_buffer {name x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc feed {inst net} {
    [$inst findITerm A] connect $net
}

# ==============================================================================
# Trunk
# ==============================================================================

# clk runs east in the strip from the southwest port to the die centre,
# through one repeater halfway. The trunk's nets drive only buffers, so the
# global router keeps them on the clock layers (M5 to M7) and they take the
# M6 track that the floorplan held in the strip. In run top 06 the trunk lay
# on M4, and the nets into the partition pins, which count as leaves, on M2.
set sinks [$clk_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

set trunk_0   [trunk_buffer clk_trunk_0 [expr {$port_x + 2.0}] $strip_y]
set trunk_1   [trunk_buffer clk_trunk_1 [expr {($port_x + $centre_x) / 2}] $strip_y]
feed $trunk_0 $clk_net
feed $trunk_1 [[$trunk_0 findITerm Y] getNet]
set centre_net [[$trunk_1 findITerm Y] getNet]

# At the centre the trunk splits into the root of the partitions' branches
# and the feed of the spine, side by side, so that the spine's riser loads
# neither branch. In run top 06 one root drove both branches and the riser,
# and the west branch reached its buffer 27 ps after the east one.
set root      [trunk_buffer clk_root [expr {$centre_x - 1.0}] $strip_y]
set spine_feed [trunk_buffer clk_spine_feed [expr {$centre_x + 1.0}] $strip_y]
feed $root $centre_net
feed $spine_feed $centre_net
set root_net  [[$root findITerm Y] getNet]

# The root feeds a buffer midway between each pair of partition pins, and
# that buffer one driver under each pin, so that all four pins are 135 um
# plus 68 um of strip from the root, through the same buffers
set pin_drivers {}
set pairs [list west [lrange $pipe_pins 0 1] east [lrange $pipe_pins 2 3]]
foreach {side pair} $pairs {
    set mid_x  [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
    set middle [trunk_buffer clk_${side} $mid_x $strip_y]
    feed $middle $root_net
    foreach entry $pair {
        set pipe_name [[[lindex $entry 0] getInst] getName]
        set driver [trunk_buffer clk_[string map {u_ {}} $pipe_name] [lindex $entry 1] $strip_y]
        feed $driver [[$middle findITerm Y] getNet]
        [lindex $entry 0] connect [[$driver findITerm Y] getNet]
        lappend pin_drivers $driver
    }
    puts [format "qm_top: clk_%s at %.1f um feeds the pin drivers at %.1f and %.1f um" \
        $side $mid_x [lindex $pair 0 1] [lindex $pair 1 1]]
}

# The feed drives the spine up the centre channel, which has no rows, so
# the spine's entry buffer sits at the channel's north end
set spine     [trunk_buffer clk_spine $centre_x $spine_y]
feed $spine [[$spine_feed findITerm Y] getNet]
set tap_net   [[$spine findITerm Y] getNet]
set moved 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "qm_pipe"} {
        continue
    }
    $iterm connect $tap_net
    incr moved
}
puts "qm_top: $moved core clock sinks of the top moved to the spine tap"

set trunk [concat [list $trunk_0 $trunk_1 $root $spine_feed [$block findInst clk_west] [$block findInst clk_east] $spine] $pin_drivers]
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "qm_top: %s at %.2f %.2f" [$inst getName] [microns $x] [microns $y]]
}

# ==============================================================================
# Leaves kept on one side of the macros
# ==============================================================================

# Whether both L-shaped paths between two points cross a macro's box,
# widened by halo on each side
proc macro_blocks {x0 y0 x1 y1 boxes} {
    set paths [list \
        [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]] \
        [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]]
    foreach path $paths {
        set crossed 0
        foreach segment $path {
            lassign $segment ax ay bx by
            set sx0 [expr {min($ax, $bx)}]
            set sx1 [expr {max($ax, $bx)}]
            set sy0 [expr {min($ay, $by)}]
            set sy1 [expr {max($ay, $by)}]
            foreach box $boxes {
                lassign $box mx0 my0 mx1 my1
                if {$sx1 > $mx0 && $sx0 < $mx1 && $sy1 > $my0 && $sy0 < $my1} {
                    set crossed 1
                    break
                }
            }
            if {$crossed} {
                break
            }
        }
        if {!$crossed} {
            return 0
        }
    }
    return 1
}

# The sinks of each clock buffer (flops, and the partitions' clock pins)
# are joined into groups: two sinks join when they lie within link_um of
# each other and no macro stands between them. The group nearest the buffer
# stays on it, with every other group that lies within reach_um of it and
# that no macro separates from it. Each remaining group gets a copy of the
# buffer at its centre, fed from the buffer's own input net, so that its
# sinks keep the tree's depth. A partition's pin lies on the partition's
# widened box, so it always stands alone and gets a buffer beside it: in run
# top 20 one ring_clk leaf served the pins of u_pipe2 and u_pipe3, 13.6 and
# 122.8 um from its buffer, on the thin layers that leaf nets take, and
# the ring between them missed hold by 144 ps at FF.
proc split_leaves {reach_um link_um halo_um} {
    set block [current_block]
    set reach [dbu $reach_um]
    set link  [dbu $link_um]
    set halo  [dbu $halo_um]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]] && [is_buffer $inst]} {
            lappend buffers $inst
        }
    }
    set copies 0
    set moved 0
    foreach inst $buffers {
        # Clock pins of flops, and the partitions' clock pins at the pin
        # itself; the SRAMs' clock pins stay where join_clock_pins hung them
        set sinks  {}
        set points {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_flop $sink]} {
                lappend sinks  $iterm
                lappend points [$sink getLocation]
            } elseif {[[$sink getMaster] getName] eq "qm_pipe"} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks  $iterm
                lappend points [list $x $y]
            }
        }
        set count [llength $sinks]
        if {$count == 0} {
            continue
        }
        # Groups by union-find over the sinks
        for {set i 0} {$i < $count} {incr i} {
            set parent($i) $i
        }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] xi yi
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] xj yj
                if {abs($xi - $xj) + abs($yi - $yj) > $link || [macro_blocks $xi $yi $xj $yj $boxes]} {
                    continue
                }
                set a $i
                while {$parent($a) != $a} { set a $parent($a) }
                set b $j
                while {$parent($b) != $b} { set b $parent($b) }
                set parent($a) $b
            }
        }
        set groups [dict create]
        for {set i 0} {$i < $count} {incr i} {
            set a $i
            while {$parent($a) != $a} { set a $parent($a) }
            dict lappend groups $a $i
        }
        array unset parent
        lassign [$inst getLocation] bx by
        # Each group's distance from the buffer and whether it is cut off
        set kept {}
        set others {}
        dict for {root members} $groups {
            set far 0
            set cut 0
            foreach i $members {
                lassign [lindex $points $i] x y
                set distance [expr {abs($x - $bx) + abs($y - $by)}]
                if {$distance > $reach} {
                    set far 1
                }
                if {[macro_blocks $bx $by $x $y $boxes]} {
                    set cut 1
                }
            }
            if {!$far && !$cut} {
                lappend kept $members
            } else {
                lappend others $members
            }
        }
        if {[llength $others] == 0} {
            continue
        }
        # With no group in reach the buffer moves to the largest group
        if {[llength $kept] == 0} {
            set largest ""
            foreach members $others {
                if {[llength $members] > [llength $largest]} {
                    set largest $members
                }
            }
            set others [lsearch -all -inline -exact -not $others $largest]
            set sum_x 0
            set sum_y 0
            foreach i $largest {
                lassign [lindex $points $i] x y
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $largest]}] [expr {$sum_y / [llength $largest]}]
            incr moved
        }
        set feed [[$inst findITerm A] getNet]
        foreach members $others {
            set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_side_$copies]
            set net  [odb::dbNet_create $block clknet_side_$copies]
            $net setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach i $members {
                set sink [lindex $sinks $i]
                $sink disconnect
                $sink connect $net
                lassign [lindex $points $i] x y
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            puts [format "qm_top: %d of %d sinks of %s on %s" [llength $members] $count [$inst getName] [$copy getName]]
            incr copies
        }
    }
    puts "qm_top: $copies leaf copies for sinks out of reach or behind a macro, $moved leaf buffers moved"
    return $copies
}

# ==============================================================================
# Spine and ring trees
# ==============================================================================

# The core clock is moved to the spine entry's output for the build, so that
# the tree builder starts below the trunk and balances the clock gates'
# branches against the free registers itself. Listing the gated nets with
# -clk_nets instead left the gated registers 220 ps behind the others.
delete_clock [get_clocks clk]
create_clock -name clk -period 1176.4 [get_pins clk_spine/Y]

estimate_parasitics -placement
# Leaf clusters are kept small and tight. At the tool's defaults the spine's
# leaves spanned up to 89 um along its rows with 20 to 28 flops each, and 13
# clock pins reached 78.7 ps of slew at TT (run top 06, limit 60 ps).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets -dont_use_dummy_load

# ==============================================================================
# SRAM clock pins on the register tree
# ==============================================================================

set leaves [leaf_buffers clk]
puts "qm_top: [llength $leaves] ungated leaf buffers on clk"
join_clock_pins $sram_clock_pins $leaves $buffer_master 1

# The tree builder's clusters are not bounded for the registers that no
# tight cluster takes, and it sees no macros. With the leaf limit of
# top_cts.py one spine leaf reached the core reset synchronizer 81 um west
# of its buffer (96.4 ps of slew at SS at global route). Leaf buffers also
# stand in the 8.6 um channel between the wheel's two register files with
# flops on both sides of them: the router takes leaf nets like signal nets,
# below the register files' blockage, round their south ends, and two such
# leaves read 207 and 152 ps of slew at SS at global route (run top 18).
# A buffer of their own one stage deeper, as the partition gives far flops,
# put the far flops up to 53 ps after the top's mean in run top 18.
split_leaves 35.0 12.0 0.5
detailed_placement

# ==============================================================================
# Spine balanced to the partitions
# ==============================================================================

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

lassign [pipe_latency $::env(TOP_PIPE_LIB)] pipe_low pipe_high
set registers [top_registers]
set pipe_arrivals {}
foreach entry $pipe_pins {
    lappend pipe_arrivals [arrival [get_pins [[[lindex $entry 0] getInst] getName]/clk]]
}
set pin_mean  [expr {([tcl::mathop::+ {*}$pipe_arrivals]) / [llength $pipe_arrivals]}]
set target    [expr {$pin_mean + $pipe_high - $::env(TOP_CLOCK_HEADROOM)}]
puts [format "qm_top: partition pins at %s ps, partition registers %.1f to %.1f ps behind them" \
    [join [lmap time $pipe_arrivals {format %.1f $time}] ", "] $pipe_low $pipe_high]

# Buffers go in between the spine's entry and its tree until the top's
# latest register sits just ahead of the partitions' latest. The view's
# late figure is the partition's late arrival, but its early figure comes
# from early delays, 23 ps below the late arrival of the partition's
# earliest register that flat skew counts. Centred on the view's window,
# the top's registers lay 9 ps ahead of every partition register, and
# flat skew grew by that (run top 09). The top's own spread (68 ps) is
# smaller than the partition's (84 ps), so aligned at the late end the top
# lies inside the partitions' window.
set pads 0
while {$pads < 12} {
    lassign [spread $registers] low mean high
    puts [format "qm_top: top registers %.1f to %.1f ps, mean %.1f, latest target %.1f" $low $high $mean $target]
    if {$target - $high < 12.0} {
        break
    }
    set pad [odb::dbInst_create $block $buffer_master clk_spine_pad_$pads]
    set net [odb::dbNet_create $block clk_spine_pad_${pads}_net]
    $net setSigType CLOCK
    set driver [$spine findITerm Y]
    $driver disconnect
    $driver connect $net
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $tap_net
    lassign [$spine getLocation] x y
    $pad setLocation [expr {$x + [dbu [expr {1.0 * ($pads + 1)}]]}] $y
    $pad setPlacementStatus PLACED
    set spine $pad
    incr pads
    detailed_placement
    estimate_parasitics -placement
}
puts "qm_top: $pads buffers pad the spine"

report_clock_latency -clock clk
report_clock_latency -clock ring_clk

estimate_parasitics -placement
report_clock_figures SS
report_worst_slack -max
report_worst_slack -min

save_stage
