# ==============================================================================
# check_flat_summary.tcl : flat timing sessions gathered into one verdict
# ==============================================================================

source [file join [file dirname [info script]] check_report.tcl]

set folder  [lindex $argv 0]
set output  [lindex $argv 1]
set lines   {}
set failed  0

lappend lines "flat timing across qm_top and u_pipe0 to u_pipe3, one session per corner and mode"
lappend lines ""
lappend lines [format "%-6s  %-6s  %12s  %12s  %12s  %12s  %s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" verdict]

foreach corner {SS FF} {
    foreach mode {func shift} {
        set report $folder/${corner}_$mode.rpt
        if {![file readable $report]} {
            lappend lines [format "%-6s  %-6s  no report (%s)" $corner $mode $report]
            set failed 1
            continue
        }
        set handle [open $report]
        set text [read $handle]
        close $handle

        set verdict [lindex [split [string trimright $text] \n] end]
        set found [expr {[regexp -line {^setup\s+(\S+)\s+(\S+)\s+\d+$} $text -> setup_wns setup_tns]
                      && [regexp -line {^hold\s+(\S+)\s+(\S+)\s+\d+$} $text -> hold_wns hold_tns]}]
        if {!$found || $verdict ni {PASS FAIL}} {
            set reason [lindex [split [string trim $text] \n] 0]
            lappend lines [format "%-6s  %-6s  unreadable report: %s" $corner $mode $reason]
            set failed 1
            continue
        }
        lappend lines [format "%-6s  %-6s  %12s  %12s  %12s  %12s  %s" $corner $mode \
            $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
        if {$verdict ne "PASS"} {
            set failed 1
        }
    }
}

lappend lines ""
lappend lines "figures in ps; limit: setup and hold slack at least 0 in every session"
lappend lines "worst paths: ${folder}/CORNER_MODE.rpt, full paths in CORNER_MODE.paths"
finish $failed $output
