# ==============================================================================
# check_utilization_summary.tcl : floorplan figures of both final levels
# ==============================================================================

source [file join [file dirname [info script]] check_report.tcl]

lassign $argv pipe_db top_db pipe_log top_log output
set lines  {}
set failed 0

lappend lines "utilization, channels and south strip on the final databases"
lappend lines [format "%-10s %s" partition $pipe_db]
lappend lines [format "%-10s %s" top $top_db]

# Each log must end in its script's count line, or the check did not finish
foreach {level log tool} [list partition $pipe_log check_floorplan top $top_log check_top_channels] {
    lappend lines ""
    lappend lines "$level ($tool)"
    if {![file readable $log]} {
        lappend lines "  no log at $log"
        set failed 1
        continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$tool: (\\d+) passed, (\\d+) failed$" $text -> passed failures]} {
        set last [lindex [split [string trim $text] \n] end]
        lappend lines "  did not finish: $last"
        set failed 1
        continue
    }
    foreach line [split $text \n] {
        if {[regexp {^(utilization|PASS (utilization|channels|strip)|FAIL )} $line]} {
            lappend lines "  $line"
        }
    }
    lappend lines "  $passed passed, $failures failed"
    if {$failures > 0 || $passed == 0} {
        set failed 1
    }
}

lappend lines ""
lappend lines "limits: partition utilization 46% within 2 points (fill and decap left out), channels at most 12 um"
lappend lines "and free of cells, partitions 6.48 um above the south edge, every pN_* port through a strip buffer"
finish $failed $output
