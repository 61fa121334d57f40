# ==============================================================================
# run_gate.tcl : one gate-level check, run and judged
# ==============================================================================

set here  [file dirname [file normalize [info script]]]
set check [lindex $argv 0]
if {$check ni {scan xsim}} {
    puts "usage: run_gate.tcl scan|xsim"
    exit 2
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
}

foreach name {GATE_OUT GATE_TOP GATE_NETLISTS GATE_CELLS GATE_MODELS GATE_BENCH GATE_TIMEOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set out     $::env(GATE_OUT)
set top     $::env(GATE_TOP)
set bench   $::env(GATE_BENCH)
set timeout $::env(GATE_TIMEOUT)
file delete -force $out
file mkdir $out

foreach path [concat $::env(GATE_NETLISTS) $::env(GATE_CELLS) $::env(GATE_MODELS) $bench] {
    if {![file readable $path]} {
        puts "FAIL setup: $path missing"
        exit 1
    }
}

# ==============================================================================
# Steps
# ==============================================================================

# A step that overruns its time is stopped and counts as failed
proc step {name command log} {
    global timeout timing
    set started [clock milliseconds]
    set status [catch {exec bash -c "timeout $timeout $command > $log 2>&1"} message options]
    set timing($name) [expr {([clock milliseconds] - $started) / 1000.0}]
    if {$status == 0} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] end]
    if {$code == 124} {
        fault "$name stopped after $timeout s"
    }
    return [expr {$code eq "" ? 1 : $code}]
}

proc lines_of {path pattern} {
    if {![file readable $path]} {
        return {}
    }
    set handle [open $path]
    set found {}
    foreach line [split [read $handle] \n] {
        if {[regexp $pattern $line]} {
            lappend found $line
        }
    }
    close $handle
    return $found
}

# ==============================================================================
# Chains
# ==============================================================================

if {$check eq "scan"} {
    set status [step trace "$::env(GATE_OPENROAD) $here/scan_trace.tcl" $out/trace.log]
    if {![file exists $out/chains.svh]} {
        fault "chain trace wrote no chains (see $out/trace.log)"
    } elseif {$status != 0} {
        fault "chain trace found faults"
    }
}

# ==============================================================================
# Compile and simulate
# ==============================================================================

# The benches share include files here and in the testbench folder
set module   [file rootname [file tail $bench]]
set includes [list $out $here [file join [file dirname [file dirname $here]] tb]]
if {[llength $faults] == 0 || [file exists $out/chains.svh]} {
    set sources [concat $bench $::env(GATE_CELLS) $::env(GATE_MODELS) $::env(GATE_NETLISTS)]
    set status [step compile "iverilog -g2012 -DGATE_DUT=$top -I[join $includes " -I"] -s $module -o $out/sim.vvp [join $sources]" \
                    $out/compile.log]
    if {$status != 0} {
        fault "compile failed (see $out/compile.log)"
    } else {
        set status [step simulate "vvp -n $out/sim.vvp" $out/sim.log]
        if {$status != 0} {
            fault "simulation ended with status $status"
        }
        foreach line [lines_of $out/sim.log {^(ERROR|error|Error)}] {
            fault "simulator: $line"
        }
        set verdict [expr {$check eq "scan" ? "SCAN SHIFT" : "XSIM"}]
        if {[llength [lines_of $out/sim.log "^$verdict PASS"]] == 0} {
            set said [lines_of $out/sim.log "^$verdict FAIL"]
            fault [expr {[llength $said] ? [lindex $said 0] : "simulation gave no verdict"}]
        }
    }
}

# ==============================================================================
# Result
# ==============================================================================

set report {}
lappend report "[expr {$check eq "scan" ? "Scan shift" : "Four-state run"}] of $top"
foreach netlist $::env(GATE_NETLISTS) {
    lappend report "  netlist  $netlist"
}
lappend report ""
foreach name {trace compile simulate} {
    if {[info exists timing($name)]} {
        lappend report [format "  %-9s %8.1f s" $name $timing($name)]
    }
}
lappend report ""
if {$check eq "scan"} {
    foreach line [lines_of $out/trace.log {^(chain |[0-9]+ +|scan |clock gates|synchronizer|other registers|FAIL )}] {
        lappend report $line
    }
    lappend report ""
    foreach line [lines_of $out/sim.log {^(CHAIN|SHIFTS|MISMATCH)}] {
        lappend report $line
    }
} else {
    foreach line [lines_of $out/sim.log {^(CHECKED|RESET|SWEEP|TRAFFIC|OUTPUT|UNKNOWN)}] {
        lappend report $line
    }
}
lappend report ""
if {[llength $faults] == 0} {
    lappend report "PASS"
} else {
    foreach text $faults {
        lappend report "FAIL $text"
    }
}

set handle [open $out/result.rpt w]
foreach line $report {
    puts $line
    puts $handle $line
}
close $handle
exit [expr {[llength $faults] > 0}]
