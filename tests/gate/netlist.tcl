# ==============================================================================
# netlist.tcl : netlist reading and tracing for the gate checks
# ==============================================================================

# ==============================================================================
# Reading
# ==============================================================================

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL setup: $name is not set"
            exit 1
        }
    }
}

# Every listed netlist is read and the top linked flat, so the partitions'
# cells appear under their instance names (u_pipe0/...)
proc load_netlists {lefs netlists top} {
    foreach path [concat $lefs $netlists] {
        if {![file readable $path]} {
            puts "FAIL setup: $path missing"
            exit 1
        }
    }
    foreach lef $lefs {
        read_lef $lef
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $top
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        puts "FAIL setup: $top has no cells after linking"
        exit 1
    }
    return $block
}

# ==============================================================================
# Cell classes
# ==============================================================================

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [master_name $inst]]
}

proc is_storage {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [master_name $inst]]
}

proc is_clock_gate {inst} {
    return [regexp {^ICG} [master_name $inst]]
}

# Cells a trace passes through: input pin and whether they invert
proc pass_through {inst} {
    set master [master_name $inst]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
        return {A 0}
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return {A 1}
    }
    return {}
}

# ==============================================================================
# Drivers
# ==============================================================================

# Driver of a net: {port NAME}, {pin INST PIN}, or {none REASON}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {none "no net"}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} {
            lappend found [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $found] == 0} {
        return [list none "net [$net getName] has no driver"]
    }
    if {[llength $found] > 1} {
        return [list none "net [$net getName] has [llength $found] drivers"]
    }
    return [lindex $found 0]
}

# Back from a net through buffers and inverters: {DRIVER INVERSIONS STEPS}
proc trace_back {net {through_gates 0}} {
    set inversions 0
    set steps 0
    while 1 {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} {
            return [list $driver $inversions $steps]
        }
        set inst [lindex $driver 1]
        set cell [pass_through $inst]
        if {$cell eq {} && $through_gates && [is_clock_gate $inst]} {
            set cell {CLK 0}
        }
        if {$cell eq {}} {
            return [list $driver $inversions $steps]
        }
        lassign $cell pin invert
        incr inversions $invert
        incr steps
        if {$steps > 1000} {
            return [list [list none "loop of buffers at [$inst getName]"] $inversions $steps]
        }
        set net [[$inst findITerm $pin] getNet]
    }
}

proc describe {driver} {
    switch [lindex $driver 0] {
        port    { return "port [lindex $driver 1]" }
        pin     { return "[[lindex $driver 1] getName]/[lindex $driver 2] ([master_name [lindex $driver 1]])" }
        default { return [lindex $driver 1] }
    }
}

# ==============================================================================
# Clock roots
# ==============================================================================

# Clock port of a register or clock gate, through buffers and gates, cached
# by net: {PORT INVERSIONS} or {"" REASON}
proc clock_root {inst} {
    global clock_cache
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return [list "" "[$inst getName] has no clock"]
    }
    set key [$net getName]
    if {![info exists clock_cache($key)]} {
        lassign [trace_back $net 1] driver inversions
        if {[lindex $driver 0] eq "port"} {
            set clock_cache($key) [list [lindex $driver 1] $inversions]
        } else {
            set clock_cache($key) [list "" "clock of [$inst getName] comes from [describe $driver]"]
        }
    }
    return $clock_cache($key)
}

# ==============================================================================
# Chains
# ==============================================================================

# From scan_out[CHAIN] back through QN to SI: a dict of source (the port
# reached, or ""), inversions, members in shift order, and fault
proc walk_chain {block chain} {
    set result [dict create source "" inversions 0 members {} fault ""]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        dict set result fault "no port scan_out\[$chain\]"
        return $result
    }
    set net [$bterm getNet]
    set inversions 0
    set walk {}
    while 1 {
        lassign [trace_back $net] driver count
        incr inversions $count
        if {[lindex $driver 0] eq "port"} {
            dict set result source [lindex $driver 1]
            break
        }
        set inst [lindex $driver 1]
        if {[lindex $driver 0] ne "pin" || ![is_scan_flop $inst] || [lindex $driver 2] ne "QN"} {
            dict set result fault "broken at [describe $driver]"
            return $result
        }
        if {[info exists seen($inst)]} {
            dict set result fault "loops at [$inst getName]"
            return $result
        }
        set seen($inst) 1
        lappend walk $inst
        incr inversions
        set net [[$inst findITerm SI] getNet]
    }
    dict set result inversions $inversions
    dict set result members [lreverse $walk]
    return $result
}
