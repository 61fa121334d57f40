# ==============================================================================
# scan_trace.tcl : scan chains traced from a netlist
# ==============================================================================

source [file dirname [info script]]/netlist.tcl

require_env {GATE_LEFS GATE_NETLISTS GATE_TOP GATE_OUT GATE_SCAN_CLOCKS}
set top   $::env(GATE_TOP)
set out   $::env(GATE_OUT)
set parts [expr {[info exists ::env(GATE_PARTS)] ? $::env(GATE_PARTS) : {}}]
file mkdir $out

set block [load_netlists $::env(GATE_LEFS) $::env(GATE_NETLISTS) $top]

set errors {}
proc error_line {text} {
    global errors
    lappend errors $text
}

# ==============================================================================
# Expected clock of each chain
# ==============================================================================

set chain_count 0
foreach entry $::env(GATE_SCAN_CLOCKS) {
    if {![regexp {^(\w+):(\d+)(?:-(\d+))?$} $entry -> name first last]} {
        puts "FAIL setup: GATE_SCAN_CLOCKS entry '$entry' not understood"
        exit 1
    }
    if {$last eq ""} {
        set last $first
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
        set expected_clock($chain) $name
        set chain_count [expr {max($chain_count, $chain + 1)}]
    }
}

# ==============================================================================
# Chains, from each scan_out back to its scan_in
# ==============================================================================

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length($chain)   -1
    set inverted($chain) 0
    set source($chain)   ""
    set members($chain)  {}
    if {![info exists expected_clock($chain)]} {
        error_line "chain $chain: no clock given"
        continue
    }
    set walk [walk_chain $block $chain]
    if {[dict get $walk fault] ne ""} {
        error_line "chain $chain: [dict get $walk fault]"
        continue
    }
    set shared {}
    foreach inst [dict get $walk members] {
        set name [$inst getName]
        if {[info exists on_chain($name)]} {
            lappend shared $on_chain($name)
        } else {
            set on_chain($name) $chain
        }
    }
    if {[llength $shared] > 0} {
        error_line "chain $chain: shares [llength $shared] flops with chain [lindex $shared 0]"
    }
    set source($chain)   [dict get $walk source]
    set members($chain)  [dict get $walk members]
    set length($chain)   [llength $members($chain)]
    set inverted($chain) [expr {[dict get $walk inversions] % 2}]
    if {$source($chain) ne "scan_in\[$chain\]"} {
        error_line "chain $chain: starts at $source($chain)"
    }
}

# ==============================================================================
# Clock of every member
# ==============================================================================

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_clock($chain) ""
    set wrong 0
    foreach inst $members($chain) {
        lassign [clock_root $inst] root detail
        if {$root eq ""} {
            incr wrong
            if {$wrong <= 3} {
                error_line "chain $chain: $detail"
            }
            continue
        }
        if {$detail % 2 != 0} {
            incr wrong
            if {$wrong <= 3} {
                error_line "chain $chain: [$inst getName] is clocked on the falling edge of $root"
            }
        }
        if {$chain_clock($chain) eq ""} {
            set chain_clock($chain) $root
        }
        if {$root ne $expected_clock($chain)} {
            incr wrong
            if {$wrong <= 3} {
                error_line "chain $chain: [$inst getName] is on $root, the chain on $expected_clock($chain)"
            }
        }
    }
    if {$wrong > 3} {
        error_line "chain $chain: [expr {$wrong - 3}] more clock faults"
    }
}

# ==============================================================================
# Scan enables
# ==============================================================================

set scan_flops  0
set clock_gates 0
set enabled     0
set unchained   {}
set nonscan     {}
foreach inst [$block getInsts] {
    set scan [is_scan_flop $inst]
    set gate [is_clock_gate $inst]
    if {$scan} {
        incr scan_flops
        if {![info exists on_chain([$inst getName])]} {
            lappend unchained [$inst getName]
        }
    } elseif {$gate} {
        incr clock_gates
    } elseif {[is_storage $inst]} {
        lappend nonscan $inst
        continue
    } else {
        continue
    }
    lassign [trace_back [[$inst findITerm SE] getNet]] driver count
    if {$driver eq {port scan_en} && $count % 2 == 0} {
        incr enabled
    } else {
        error_line "[$inst getName]: SE comes from [describe $driver], not scan_en"
    }
}
foreach name [lrange $unchained 0 9] {
    error_line "$name: scan flop on no chain"
}
if {[llength $unchained] > 10} {
    error_line "[expr {[llength $unchained] - 10}] more scan flops on no chain"
}

# ==============================================================================
# Registers left out of scan
# ==============================================================================

# Reset synchronizers (asynchronous set or reset) and first stages of
# synchronizers, whose D comes from a port or another clock, may stay out
set synchronizers 0
set stray {}
foreach inst $nonscan {
    if {[regexp {^DFFASR} [master_name $inst]]} {
        incr synchronizers
        continue
    }
    set own [lindex [clock_root $inst] 0]
    lassign [trace_back [[$inst findITerm D] getNet]] driver
    set first_stage 0
    if {[lindex $driver 0] eq "port"} {
        set first_stage 1
    } elseif {[lindex $driver 0] eq "pin" && [is_storage [lindex $driver 1]]} {
        set other [lindex [clock_root [lindex $driver 1]] 0]
        set first_stage [expr {$other ne "" && $other ne $own}]
    }
    if {$first_stage} {
        incr synchronizers
    } else {
        lappend stray [$inst getName]
    }
}
foreach name [lrange $stray 0 9] {
    error_line "$name: register outside scan"
}
if {[llength $stray] > 10} {
    error_line "[expr {[llength $stray] - 10}] more registers outside scan"
}

# ==============================================================================
# Report and bench parameters
# ==============================================================================

proc by_instance {chain} {
    global members parts
    set text {}
    set own [llength $members($chain)]
    foreach part $parts {
        set count 0
        foreach inst $members($chain) {
            if {[regexp "^$part\\\\?/" [$inst getName]]} {
                incr count
            }
        }
        incr own -$count
        lappend text "$part $count"
    }
    return [join [linsert $text 0 "own $own"] ", "]
}

set report [open $out/chains.rpt w]
set lines {}
lappend lines "Scan chains of $top"
foreach netlist $::env(GATE_NETLISTS) {
    lappend lines "  netlist  $netlist"
}
lappend lines ""
lappend lines [format "%-6s %-9s %7s  %-9s %-12s %s" chain clock length inverted source "flops by instance"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set shown [expr {$length($chain) < 0 ? "broken" : $length($chain)}]
    set parts_text [expr {[llength $parts] ? [by_instance $chain] : ""}]
    lappend lines [format "%-6d %-9s %7s  %-9s %-12s %s" $chain \
        [expr {$chain_clock($chain) eq "" ? "-" : $chain_clock($chain)}] $shown \
        [expr {$inverted($chain) ? "yes" : "no"}] \
        [expr {$source($chain) eq "" ? "-" : $source($chain)}] $parts_text]
}
lappend lines ""
lappend lines [format "%-34s %d" "scan flops" $scan_flops]
lappend lines [format "%-34s %d" "scan flops on chains" [expr {$scan_flops - [llength $unchained]}]]
lappend lines [format "%-34s %d" "clock gates" $clock_gates]
lappend lines [format "%-34s %d of %d" "scan enables from scan_en" $enabled [expr {$scan_flops + $clock_gates}]]
lappend lines [format "%-34s %d" "synchronizer stages out of scan" $synchronizers]
lappend lines [format "%-34s %d" "other registers out of scan" [llength $stray]]
lappend lines ""
foreach line $errors {
    lappend lines "FAIL $line"
}
lappend lines "scan_trace: [llength $errors] faults"
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

set header [open $out/chains.svh w]
puts $header "// Generated by tests/gate/scan_trace.tcl from $::env(GATE_NETLISTS)"
puts $header "localparam int CHAIN_COUNT = $chain_count;"
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set longest [expr {max($longest, $length($chain))}]
}
puts $header "localparam int CHAIN_LONGEST = $longest;"
foreach {function values} {chain_length length chain_inverted inverted} {
    puts $header "function automatic int $function\(int chain\);"
    puts $header "    case (chain)"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        puts $header "        $chain: return [set ${values}($chain)];"
    }
    puts $header "        default: return -1;"
    puts $header "    endcase"
    puts $header "endfunction"
}
close $header

exit [expr {[llength $errors] > 0}]
