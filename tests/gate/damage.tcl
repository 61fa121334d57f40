# ==============================================================================
# damage.tcl : a broken copy of a netlist for the failing runs
# ==============================================================================

source [file dirname [info script]]/netlist.tcl

require_env {GATE_LEFS GATE_NETLISTS GATE_TOP GATE_DAMAGE GATE_DAMAGED}
set block [load_netlists $::env(GATE_LEFS) $::env(GATE_NETLISTS) $::env(GATE_TOP)]

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

switch $::env(GATE_DAMAGE) {
    scan {
        # The middle links of two chains of one clock trade their SI nets
        lassign {2 3} first second
        foreach chain [list $first $second] {
            set walk [walk_chain $block $chain]
            set members [dict get $walk members]
            if {[dict get $walk fault] ne "" || [llength $members] < 2} {
                puts "FAIL damage: chain $chain cannot be traced ([dict get $walk fault])"
                exit 1
            }
            set flop($chain) [lindex $members [expr {[llength $members] / 2}]]
            set input($chain) [$flop($chain) findITerm SI]
            set net($chain) [$input($chain) getNet]
        }
        reconnect $input($first) $net($second)
        reconnect $input($second) $net($first)
        puts "damage: SI of [$flop($first) getName] (chain $first) and [$flop($second) getName] (chain $second) swapped"
    }
    reset {
        # The register behind a control output loses its D, reset included,
        # so it holds the unknown it starts with
        require_env {GATE_DAMAGE_PORT}
        set port [$block findBTerm $::env(GATE_DAMAGE_PORT)]
        if {$port eq "NULL"} {
            puts "FAIL damage: no port $::env(GATE_DAMAGE_PORT)"
            exit 1
        }
        lassign [trace_back [$port getNet]] driver
        if {[lindex $driver 0] ne "pin" || ![is_storage [lindex $driver 1]]} {
            puts "FAIL damage: $::env(GATE_DAMAGE_PORT) is driven by [describe $driver], not a register"
            exit 1
        }
        set flop [lindex $driver 1]
        reconnect [$flop findITerm D] [odb::dbNet_create $block gate_damage_open]
        puts "damage: D of [$flop getName], which drives $::env(GATE_DAMAGE_PORT), left open"
    }
    default {
        puts "FAIL damage: GATE_DAMAGE '$::env(GATE_DAMAGE)' is neither scan nor reset"
        exit 1
    }
}

file mkdir [file dirname $::env(GATE_DAMAGED)]
write_verilog $::env(GATE_DAMAGED)
puts "damage: $::env(GATE_DAMAGED) written"
