# ==============================================================================
# check_flat_timing.tcl : flat setup and hold at one corner and mode
# ==============================================================================

set check_name "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

set report_file $::env(CHECK_REPORT)
set paths_file  [file rootname $report_file].paths
set path_count  5

# ==============================================================================
# Annotation
# ==============================================================================

# A driver without parasitics counts only when it has loads: unread inputs,
# unused SRAM outputs and the partition's spare gates have no wire to
# extract, and a spare's output has no net at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail_early "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} {
            continue
        }
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
        fail_early "cannot find the net of the unannotated driver $name"
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && [$pin is_leaf]} {
            incr loads
        }
    }
    $pins finish
    if {$loads} {
        lappend unannotated $name
    }
}

# ==============================================================================
# Slack
# ==============================================================================

set lines {}
lappend lines "flat timing, corner $corner, mode $mode"
lappend lines [format "%-14s %s" "top netlist" $top_netlist]
lappend lines [format "%-14s %s" "top SPEF" $top_spef]
lappend lines [format "%-14s %s" "pipe netlist" $pipe_netlist]
lappend lines [format "%-14s %s (u_pipe0 to u_pipe3)" "pipe SPEF" $pipe_spef]
lappend lines [format "%-14s %d loaded drivers without parasitics %s" "annotation" [llength $unannotated] [lrange $unannotated 0 4]]
lappend lines ""
lappend lines [format "%-6s  %10s  %12s  %10s" check "WNS (ps)" "TNS (ps)" violators]

set failed 0
foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    lappend lines [format "%-6s  %10.1f  %12.1f  %10d" $check $wns $tns $violators]
    if {$wns < 0} {
        set failed 1
    }
}
if {[llength $unannotated] > 0} {
    set failed 1
}

# ==============================================================================
# Worst paths
# ==============================================================================

proc path_lines {title paths} {
    global lines path_count
    lappend lines ""
    lappend lines $title
    lappend lines [format "  %9s  %-8s  %s" "slack" "clock" "startpoint -> endpoint"]
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set clock [get_property [get_property $path endpoint_clock] full_name]
        lappend lines [format "  %9.1f  %-8s  %s -> %s" [get_property $path slack] $clock $start $end]
    }
}

# The paths that cross a partition's boundary are listed apart, since the
# worst paths of the whole block may all lie inside one level.
set boundary [get_pins [lmap inst $partitions {format "%s/*" $inst}]]

close [open $paths_file w]
foreach {check side} {setup max hold min} {
    path_lines "worst $check endpoints" \
        [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    path_lines "worst $check endpoints through partition pins" \
        [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
}
if {[file size $paths_file] < 1000} {
    fail_early "no path written to $paths_file"
}

lappend lines ""
lappend lines "limit: setup and hold slack at least 0 ps, parasitics on every loaded driver"
lappend lines [format "loaded in %d s, timed in %d s" $loaded [expr {[clock seconds] - $started - $loaded}]]
lappend lines [expr {$failed ? "FAIL" : "PASS"}]

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit $failed
