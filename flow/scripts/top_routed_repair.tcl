# ==============================================================================
# top_routed_repair.tcl : setup repair on the routed top by Vt swaps
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set ::clock_tree_built 1
open_stage {SS FF}

# ==============================================================================
# Parasitics of the routed wires
# ==============================================================================

# Extracted in a session of its own, which keeps the router's patches here
set spef [file rootname $::env(TOP_INPUT)].spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

# ==============================================================================
# Partition clock pins
# ==============================================================================

# The trunk is balanced at the tree on estimated wires, which have no
# coupling. Routed, the root's west branch ran beside the trunk from the
# port for 135 um (16 fF of coupling), and the west partitions got the clock
# 31 ps after the east ones at SS (run top 09). The drivers of each
# partition pin and of its branch take the flavours that bring the four pins
# together: a swap keeps every wire, and one step is 9 to 34 ps at SS.
read_sram_vt_libraries $platform {SS FF}

proc pin_arrivals {pipes} {
    set times {}
    foreach pipe $pipes {
        set time [get_property [get_pins [$pipe getName]/clk] arrival_max_rise]
        if {![string is double -strict $time]} {
            error "qm_top: no clock arrival at [$pipe getName]/clk"
        }
        lappend times $time
    }
    return $times
}

proc spread_of {times} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# The two buffers ahead of each pin, nearest first
proc pin_drivers {pipe} {
    set chain {}
    set iterm [$pipe findITerm clk]
    for {set level 0} {$level < 2} {incr level} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            error "qm_top: [$pipe getName]/clk has no buffer $level stages up"
        }
        lappend chain [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $chain
}

proc balance_partition_clocks {flavours} {
    set db    [ord::get_db]
    set pipes [instances_of qm_pipe]
    set base  [pin_arrivals $pipes]
    set buffers {}
    foreach pipe $pipes {
        foreach inst [pin_drivers $pipe] {
            if {$inst ni $buffers} {
                lappend buffers $inst
            }
        }
    }
    puts [format "qm_top: routed partition clock pins at %s ps, spread %.1f ps" \
        [join [lmap time $base {format %.1f $time}] ", "] [spread_of $base]]

    # Each flavour of each buffer is timed alone, and the pins' shifts are
    # taken to add up
    set choices {}
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> cell own]} {
            error "qm_top: [$inst getName] is a $master"
        }
        set options {}
        foreach flavour $flavours {
            set twin [$db findMaster ${cell}_ASAP7_75t_$flavour]
            if {$twin eq "NULL"} {
                error "qm_top: no ${cell}_ASAP7_75t_$flavour"
            }
            if {$flavour eq $own} {
                lappend options [list $twin [lrepeat [llength $pipes] 0.0]]
                continue
            }
            set original [$inst getMaster]
            $inst swapMaster $twin
            set shifts [lmap time [pin_arrivals $pipes] was $base {expr {$time - $was}}]
            $inst swapMaster $original
            lappend options [list $twin $shifts]
        }
        lappend choices $options
    }

    # Every combination. Of those within the tolerance, the one with the
    # earliest latest pin is taken, since a later pin costs hold at the
    # partitions' inputs; with the spread alone as the measure, all four pins
    # went 12 to 43 ps later on run top 09's database and 369 hold misses
    # were left at FF.
    set tolerance 5.0
    set best {}
    set best_key {}
    set count [llength $flavours]
    set total [expr {int(pow($count, [llength $buffers]))}]
    for {set code 0} {$code < $total} {incr code} {
        set times $base
        set picks {}
        set rest $code
        foreach options $choices {
            set option [lindex $options [expr {$rest % $count}]]
            set rest [expr {$rest / $count}]
            lappend picks [lindex $option 0]
            set times [lmap time $times shift [lindex $option 1] {expr {$time + $shift}}]
        }
        set spread [spread_of $times]
        set key [list [expr {$spread > $tolerance ? $spread : 0.0}] [tcl::mathfunc::max {*}$times]]
        if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best_key $key
            set best [list $picks $times]
        }
    }
    lassign $best picks predicted
    set swapped 0
    foreach inst $buffers twin $picks {
        if {$twin ne [$inst getMaster]} {
            puts "qm_top: [$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
            $inst swapMaster $twin
            incr swapped
        }
    }
    set measured [pin_arrivals $pipes]
    puts [format "qm_top: %d clock buffers swapped; pins at %s ps (predicted %s), spread %.1f ps" $swapped \
        [join [lmap time $measured {format %.1f $time}] ", "] \
        [join [lmap time $predicted {format %.1f $time}] ", "] [spread_of $measured]]
    if {[spread_of $measured] > [spread_of $base]} {
        error "qm_top: the swaps spread the partition clock pins further"
    }
}

balance_partition_clocks {SL L R SRAM}
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Clock leaves
# ==============================================================================

# The tree builder bounds a leaf's diameter, not its routed slew: one gated
# leaf of the buckets reached 75.6 ps at 13 clock pins at TT (run top 10,
# limit 60 ps), and another 63.2 ps at 6 pins (run top 09). A leaf buffer
# whose sinks see more than TOP_CLOCK_LEAF_SLEW at SS on the routed wires
# takes the SLVT flavour of its cell: the stronger output keeps every wire
# and footprint, and moves its sinks a few ps earlier, which the hold swaps
# below then see.
proc swap_slow_clock_leaves {limit} {
    set db [ord::get_db]
    set seen 0
    set swapped 0
    set worst_left 0.0
    foreach inst [[current_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set leaf  1
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer $load] || [[$load getMaster] isBlock]} {
                set leaf 0
                break
            }
            set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max]
            if {![string is double -strict $slew]} {
                error "qm_top: no slew at [$load getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, $slew)}]
        }
        if {!$leaf} {
            continue
        }
        incr seen
        set master [[$inst getMaster] getName]
        if {$worst <= $limit || ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> cell own] || $own eq "SL"} {
            set worst_left [expr {$worst > $limit ? max($worst_left, $worst) : $worst_left}]
            continue
        }
        set twin [$db findMaster ${cell}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
            error "qm_top: no ${cell}_ASAP7_75t_SL"
        }
        $inst swapMaster $twin
        set after 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set after [expr {max($after, [get_property $pin slew_max])}]
            }
        }
        puts [format "qm_top: clock leaf %s %s -> %s, slew at SS %.1f -> %.1f ps" \
            [$inst getName] $master [$twin getName] $worst $after]
        set worst_left [expr {$after > $limit ? max($worst_left, $after) : $worst_left}]
        incr swapped
    }
    puts [format "qm_top: %d of %d clock leaves over %.1f ps at SS swapped to SLVT; worst left over it %.1f ps" \
        $swapped $seen $limit $worst_left]
}
swap_slow_clock_leaves $::env(TOP_CLOCK_LEAF_SLEW)

# ==============================================================================
# Vt swaps
# ==============================================================================

# The resizer's own Vt move crashes with extracted parasitics loaded, and a
# new detailed route of a routed database keeps the old wires as
# obstructions, so the cells of each failing path are swapped here. Setup
# swaps skip the clock buffers, whose flavours the balance chose.
swap_setup_paths qm_top SS {R L SL}

# Hold is judged with scan_en free, so that shift paths count too
unset_case_analysis [get_ports scan_en]
unset ::QM_MODE
read_constraints
set worst_setup [worst_slack -max]
set slowed [swap_hold_paths qm_top FF]
if {$slowed > 0 && [worst_slack -max] < min($worst_setup, 0.0)} {
    error "qm_top: the hold swaps cost setup"
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
