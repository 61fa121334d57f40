# ==============================================================================
# check_clock_tree.tcl : flat clock insertion and skew over all levels
# ==============================================================================

set check_name "clock tree"
source [file join [file dirname [info script]] flat_design.tcl]

set report_file      $::env(CHECK_REPORT)
set insertion_limit  $::env(CLOCK_INSERTION_LIMIT)
set skew_limit       $::env(CLOCK_SKEW_LIMIT)
set levels           {top u_pipe0 u_pipe1 u_pipe2 u_pipe3}

# ==============================================================================
# Clock arrivals
# ==============================================================================

# The rise arrival at a clock pin is its insertion, since a falling-edge flop
# stops the check. The late arrival is used throughout, derates included.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail_early "no clock arrival at [get_full_name $pin] ('$value')"
    }
    return $value
}

# {kind,level {pin arrival ...}} for the registers of one clock
proc arrivals {clock} {
    global sram_masters
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set level top
        regexp {^(u_pipe[0-3])/} $name -> level
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match DFFL* $cell]} {
            fail_early "$name is on a falling-edge flop"
        }
        set kind [expr {$cell in $sram_masters ? "sram" : "flop"}]
        dict lappend found $kind,$level $name [arrival $pin]
    }
    return $found
}

# min, max, their pins and the count of a {pin arrival ...} list
proc spread {pairs} {
    set low  {"" 1e30}
    set high {"" -1e30}
    foreach {pin time} $pairs {
        if {$time < [lindex $low 1]} {
            set low [list $pin $time]
        }
        if {$time > [lindex $high 1]} {
            set high [list $pin $time]
        }
    }
    return [list [expr {[llength $pairs] / 2}] [lindex $low 1] [lindex $high 1] [lindex $low 0] [lindex $high 0]]
}

set lines {}
lappend lines "clock insertion and skew, flat, corner $corner, mode $mode, late arrivals with derates, propagated clocks"
lappend lines [format "%-14s %s" "top netlist" $top_netlist]
lappend lines [format "%-14s %s" "top SPEF" $top_spef]
lappend lines [format "%-14s %s" "pipe netlist" $pipe_netlist]
lappend lines [format "%-14s %s (u_pipe0 to u_pipe3)" "pipe SPEF" $pipe_spef]

set failed 0
foreach clock {clk ring_clk} {
    set found [arrivals $clock]
    if {$clock eq "clk"} {
        set found_clk $found
    }
    foreach kind {flop sram} {
        lappend lines ""
        set title [format "%s, %s clock pins" $clock [expr {$kind eq "flop" ? "flop" : "SRAM"}]]
        if {![llength [dict filter $found key $kind,*]]} {
            lappend lines "$title: none"
            continue
        }
        lappend lines $title
        lappend lines [format "  %-8s  %6s  %9s  %9s  %9s  %s" level pins "min (ps)" "max (ps)" "skew (ps)" "latest pin"]
        set all {}
        foreach level [concat $levels all] {
            if {$level eq "all"} {
                set pairs $all
            } elseif {[dict exists $found $kind,$level]} {
                set pairs [dict get $found $kind,$level]
                lappend all {*}$pairs
            } else {
                set pairs {}
            }
            if {![llength $pairs]} {
                lappend lines [format "  %-8s  %6d" $level 0]
                continue
            }
            lassign [spread $pairs] count low high low_pin high_pin
            lappend lines [format "  %-8s  %6d  %9.1f  %9.1f  %9.1f  %s" $level $count $low $high [expr {$high - $low}] $high_pin]
            if {$level eq "all"} {
                set figure($clock,$kind) [list $count $low $high $low_pin $high_pin]
            }
        }
    }
}

# ==============================================================================
# Partition clock pins
# ==============================================================================

# Arrival at the first cells behind each partition's clk pin, which splits
# the insertion into the top's part and the partition's own
lappend lines ""
lappend lines "clk at the partitions' clock pins (first cells inside)"
lappend lines [format "  %-8s  %9s  %9s  %s" level "pin (ps)" "own (ps)" "first cell"]
foreach level [lrange $levels 1 end] {
    set net [get_nets -quiet $level/clk]
    if {![llength $net]} {
        fail_early "no net at $level/clk"
    }
    set entry {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && [$pin is_leaf] && [string match $level/* [get_full_name $pin]]} {
            lappend entry [get_full_name $pin] [arrival $pin]
        }
    }
    $pins finish
    if {![llength $entry]} {
        fail_early "no cell behind $level/clk"
    }
    if {![dict exists $found_clk flop,$level]} {
        fail_early "no clk flop in $level"
    }
    lassign [spread $entry] count low high low_pin high_pin
    set own [expr {[lindex [spread [dict get $found_clk flop,$level]] 2] - $high}]
    lappend lines [format "  %-8s  %9.1f  %9.1f  %s" $level $high $own $high_pin]
}

# ==============================================================================
# Limits
# ==============================================================================

lappend lines ""
if {![info exists figure(clk,flop)]} {
    lappend lines "no clk flop found"
    set failed 1
} else {
    lassign $figure(clk,flop) count low high low_pin high_pin
    set skew [expr {$high - $low}]
    lappend lines [format "insertion  %6.1f ps at %s, limit %s ps" $high $high_pin $insertion_limit]
    lappend lines [format "skew       %6.1f ps over %d clk flops (earliest %s), limit %s ps" $skew $count $low_pin $skew_limit]
    if {$high > $insertion_limit} {
        lappend lines "insertion over its limit"
        set failed 1
    }
    if {$skew > $skew_limit} {
        lappend lines "skew over its limit"
        set failed 1
    }
}

# Registers that no clock reaches escape both figures
set clocked [llength [all_registers -clock {clk ring_clk} -clock_pins -edge_triggered]]
set total   [llength [all_registers -clock_pins -edge_triggered]]
lappend lines [format "unclocked  %d of %d register clock pins" [expr {$total - $clocked}] $total]
if {$clocked != $total} {
    set failed 1
}

lappend lines "SRAM and ring_clk figures are reported without a limit"
lappend lines [format "loaded in %d s, measured in %d s" $loaded [expr {[clock seconds] - $started - $loaded}]]
lappend lines [expr {$failed ? "FAIL" : "PASS"}]

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit $failed
