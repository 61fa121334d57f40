# ==============================================================================
# check_report.tcl : a check's report lines closed by its verdict
# ==============================================================================

# The report goes to the screen and to the path given, or else to
# CHECK_REPORT where that is set
proc finish {failed {path ""}} {
    global lines
    lappend lines [expr {$failed ? "FAIL" : "PASS"}]
    set text [join $lines \n]
    puts $text
    if {$path eq "" && [info exists ::env(CHECK_REPORT)]} {
        set path $::env(CHECK_REPORT)
    }
    if {$path ne ""} {
        file mkdir [file dirname $path]
        set handle [open $path w]
        puts $handle $text
        close $handle
    }
    exit $failed
}
