# ==============================================================================
# check_ir_sum.tcl : static IR drop of both levels added per rail
# ==============================================================================

package require json
source [file join [file dirname [info script]] check_report.tcl]

set lines  {}
set failed 0
set limit  $::env(IR_TOTAL_LIMIT)

proc problem {text} {
    global lines failed
    lappend lines $text
    set failed 1
}

# ==============================================================================
# Drop of each rail from a level's sign-off report
# ==============================================================================

# {rail percent ...}, or empty after a problem is noted
proc rail_drops {level design variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        problem "$level: no sign-off report at [expr {[info exists ::env($variable)] ? $::env($variable) : {(not set)}}]"
        return {}
    }
    set path $::env($variable)
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[catch {::json::json2dict $text} report]} {
        problem "$level: $path is not JSON ($report)"
        return {}
    }

    # A report of the other level, or of another design, counts as missing
    if {![dict exists $report top] || [dict get $report top] ne $design} {
        problem "$level: $path is not a report of $design"
        return {}
    }
    if {![dict exists $report figures ir_drop_pct]} {
        problem "$level: $path has no ir_drop_pct figure"
        return {}
    }
    if {![dict exists $report checks ir items]} {
        problem "$level: $path has no ir check with items"
        return {}
    }

    set drops {}
    foreach item [dict get $report checks ir items] {
        if {![dict exists $item name] || ![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
            continue
        }
        if {![dict exists $item text] || ![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]
            || ![string is double -strict $percent]} {
            problem "$level: cannot read the drop of $rail in $path"
            return {}
        }
        dict set drops $rail $percent
    }
    if {![dict size $drops]} {
        problem "$level: $path names no rail under the ir check"
        return {}
    }

    set verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "?"}]
    set status  [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "?"}]
    lappend ::lines [format "%-8s %s (verdict %s, ir %s, ir_drop_pct %.3f)" $level $path $verdict $status \
        [dict get $report figures ir_drop_pct]]
    return $drops
}

lappend lines "static IR drop, partition and top added per rail"
set pipe_drops [rail_drops partition qm_pipe CHECK_PIPE_REPORT]
set top_drops  [rail_drops top qm_top CHECK_TOP_REPORT]
if {$failed} {
    finish $failed
}

# ==============================================================================
# Sum per rail
# ==============================================================================

lappend lines ""
lappend lines [format "%-6s  %12s  %8s  %10s  %8s" rail "partition %" "top %" "total %" "limit %"]
foreach rail [lsort -unique [concat [dict keys $pipe_drops] [dict keys $top_drops]]] {
    if {![dict exists $pipe_drops $rail] || ![dict exists $top_drops $rail]} {
        problem "$rail is reported at one level only"
        continue
    }
    set pipe  [dict get $pipe_drops $rail]
    set top   [dict get $top_drops $rail]
    set total [expr {$pipe + $top}]
    lappend lines [format "%-6s  %12.3f  %8.3f  %10.3f  %8s" $rail $pipe $top $total $limit]
    if {$total > $limit} {
        set failed 1
    }
}
lappend lines "each level's own limit (2.0% partition, 1.0% top) is judged by its sign-off run"
finish $failed
