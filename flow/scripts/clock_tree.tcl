# ==============================================================================
# clock_tree.tcl : clock tree and timing repair at both corners
# ==============================================================================

source [file dirname [info script]]/common.tcl
open_stage {SS FF}

set block [current_block]

# ==============================================================================
# Clock tree
# ==============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops. Their clock pins are taken off for the build and
# joined to the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -repair_clock_nets -dont_use_dummy_load {*}$::env(QM_CTS_ARGS)

# SRAM clock pins on the register tree, at leaves that no clock gate drives
proc ungated_root {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set gate [$driver getInst]
        if {![is_buffer $gate]} {
            return ""
        }
        set net [[$gate findITerm A] getNet]
    }
    return ""
}

proc leaf_buffers {root} {
    set leaves {}
    foreach inst [[current_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || [ungated_root $inst] ne $root} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pin, fed from the same net, so that it sits at the register depth
# without loading that leaf (an SRAM clock pin takes as much as 40 flops).
# Placed at the pin instead, the buffer hung up to 60 um of wire on the
# leaves' feed and clocked the SRAM 100 ps after the flops.
set leaves [leaf_buffers clk]
puts "qm: [llength $leaves] ungated leaf buffers on clk"
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_nets [dict create]
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    if {$root ne "clk"} {
        error "qm: [[$iterm getInst] getName] is clocked by $root"
    }
    set macro [$iterm getInst]
    if {![dict exists $sram_nets [$macro getName]]} {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            set leaf_box [$leaf getBBox]
            set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set name clkbuf_sram_[llength [dict keys $sram_nets]]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block clknet_sram_[llength [dict keys $sram_nets]]]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$best getLocation]
        $buffer setPlacementStatus PLACED
        dict set sram_nets [$macro getName] $net
        puts [format "qm: %s on %s, beside %s" [$macro getName] $name [$best getName]]
    }
    $iterm connect [dict get $sram_nets [$macro getName]]
}
# A leaf whose flops lie far from it, as a gated stage spread along the
# match path, broke the clock-pin slew limit once routed (72 ps at TT on
# 66 um). Its far flops get a buffer of their own at their centre.
set reach [expr {35.0 * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend leaves $inst
    }
}
set split 0
foreach inst $leaves {
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [is_flop $sink]} {
            lassign [$sink getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far $sink
            }
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_$split]
    set net    [odb::dbNet_create $block clknet_far_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach sink $far {
        [$sink findITerm CLK] disconnect
        [$sink findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "qm: %d flops of %s on %s" [llength $far] [$inst getName] [$buffer getName]]
    incr split
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks clk

# ==============================================================================
# Timing repair
# ==============================================================================

repair_by_mode
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
