# ==============================================================================
# check_layout.tcl : verdicts, settings and database of a layout check
# ==============================================================================

set failed 0
set passed 0

proc verdict {name ok {detail ""}} {
    global failed passed
    if {$ok} {
        puts "PASS $name"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc finish {} {
    global check failed passed
    puts "$check: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# The exported settings of a config.mk, left out where make expands them
proc read_settings {config_file keys} {
    global setting
    set handle [open $config_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value] && ![string match {*$(*} $value]} {
            set setting($key) $value
        }
    }
    close $handle
    foreach key $keys {
        if {![info exists setting($key)]} {
            verdict "settings" 0 "$key missing from $config_file"
            finish
        }
    }
}

# The database named by QM_INPUT; returns its block
proc read_input {} {
    if {![info exists ::env(QM_INPUT)] || ![file exists $::env(QM_INPUT)]} {
        verdict "database" 0 "no database given in QM_INPUT"
        finish
    }
    read_db $::env(QM_INPUT)
    return [ord::get_db_block]
}

proc um {value} {
    global unit
    return [expr {double($value) / $unit}]
}
