# ==============================================================================
# sram_clocks.tcl : SRAM clock pins moved onto the register tree, and far
# flops given a leaf buffer of their own
# ==============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the flops. Their clock pins are taken off for the build and
# joined to the register tree afterwards. Returns {pin net_name} pairs.
proc take_off_clock_pins {macros} {
    set pins {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend pins [list $iterm [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
    return $pins
}

# Each SRAM gets a buffer of its own, fed where the leaf buffer nearest to
# its clock pin is fed, so that it sits at the register depth without
# loading that leaf (an SRAM clock pin takes as much as 40 flops). The
# buffer goes beside that leaf, or at the clock pin where at_pin is set.
proc join_clock_pins {pins leaves master at_pin} {
    set block [current_block]
    set sram_nets [dict create]
    foreach entry $pins {
        set iterm [lindex $entry 0]
        set macro [$iterm getInst]
        if {![dict exists $sram_nets [$macro getName]]} {
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_distance 1e30
            foreach leaf $leaves {
                set box [$leaf getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            set index  [dict size $sram_nets]
            set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
            set net    [odb::dbNet_create $block clknet_sram_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$best findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            if {$at_pin} {
                $buffer setLocation $x $y
            } else {
                $buffer setLocation {*}[$best getLocation]
            }
            $buffer setPlacementStatus PLACED
            dict set sram_nets [$macro getName] $net
            puts [format "%s: %s on clkbuf_sram_%d, beside %s" $::log_prefix [$macro getName] $index [$best getName]]
        }
        $iterm connect [dict get $sram_nets [$macro getName]]
    }
}

# Flops farther than reach_um (Manhattan, from origin to origin) from the
# clock buffer that drives them get a buffer of their own at their centre,
# fed from that buffer's net; prefix starts each message. Called after the
# tree is built, before legalization. Returns the count of buffers added.
proc split_far_flops {reach_um master prefix} {
    set block [current_block]
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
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
        set buffer [odb::dbInst_create $block $master clkbuf_far_$split]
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
        puts [format "%s: %d flops of %s on %s" $prefix [llength $far] [$inst getName] [$buffer getName]]
        incr split
    }
    return $split
}
