# ==============================================================================
# top_clocks.tcl : clock arrival figures of the top and its partitions
# ==============================================================================

# The partition's latency from its clock pin to its registers, from its
# slow-corner view
proc pipe_latency {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "qm_top: no clk pin in $lib_file"
    }
    set text [string range $text $start [expr {$start + 2000}]]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
        error "qm_top: no clock tree latency on the clk pin of $lib_file"
    }
    return [list $low $high]
}

proc top_registers {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || [get_property $pin clocks] eq ""} {
            continue
        }
        if {[get_full_name [get_property $pin clocks]] eq "clk"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
    set low 1e30
    set high -1e30
    set sum 0.0
    foreach pin $pins {
        set time [arrival $pin]
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        set sum  [expr {$sum + $time}]
    }
    return [list $low [expr {$sum / max(1, [llength $pins])}] $high]
}

# Insertion and skew at one corner, with the partitions' registers taken as
# their clock pin's arrival plus the window of their view
proc report_clock_figures {corner} {
    lassign [pipe_latency [string map [list _ss.lib _[string tolower $corner].lib] $::env(TOP_PIPE_LIB)]] pipe_low pipe_high
    set pipe_arrivals {}
    foreach pipe [instances_of qm_pipe] {
        lappend pipe_arrivals [arrival [get_pins [$pipe getName]/clk]]
    }
    lassign [spread [top_registers]] low mean high
    set flat_low  [expr {min($low,  [tcl::mathfunc::min {*}$pipe_arrivals] + $pipe_low)}]
    set flat_high [expr {max($high, [tcl::mathfunc::max {*}$pipe_arrivals] + $pipe_high)}]
    puts [format "qm_top: %s partition clock pins at %s ps, partition registers %.1f to %.1f ps behind them" \
        $corner [join [lmap time $pipe_arrivals {format %.1f $time}] ", "] $pipe_low $pipe_high]
    puts [format "qm_top: %s top registers on clk %.1f to %.1f ps, mean %.1f" $corner $low $high $mean]
    puts [format "qm_top: %s flat insertion on clk %.1f to %.1f ps, skew %.1f ps" \
        $corner $flat_low $flat_high [expr {$flat_high - $flat_low}]]
}
