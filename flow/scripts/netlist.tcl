# ==============================================================================
# netlist.tcl : register, buffer and clock queries on a database
# ==============================================================================

proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $name]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The output pin or port that drives a net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# ==============================================================================
# Clocks
# ==============================================================================

# The clock port behind a net, through at most depth buffers and inverters,
# and through clock gates where gated is set; empty when other logic or
# nothing drives it
proc clock_port {net gated depth} {
    for {set step 0} {$step < $depth} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set gate [$driver getInst]
        if {$gated && [string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[is_buffer $gate]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The clock port behind a register's clock pin
proc clock_root {inst} {
    return [clock_port [[$inst findITerm CLK] getNet] 1 64]
}

# Clock buffers that drive a register's clock pin and reach the root with no
# clock gate on the way
proc leaf_buffers {root} {
    set leaves {}
    foreach inst [[current_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || [clock_port [[$inst findITerm A] getNet] 0 32] ne $root} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# ==============================================================================
# Synchronizers
# ==============================================================================

# The register or port that a register's D input comes from, through
# buffers and inverters only, or NULL
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set gate [$driver getInst]
        if {[is_flop $gate]} {
            return $gate
        }
        if {![is_buffer $gate]} {
            return NULL
        }
        set net [[$gate findITerm A] getNet]
    }
    return NULL
}

# Input pins and output ports that a net reaches through buffers and
# inverters
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# A first synchronizer stage takes its D straight from a register of the
# other clock. Unless single is 0, it must also feed the D of one register
# of its own and nothing else but a scan input.
proc is_first_stage {inst {single 1}} {
    set source [data_source $inst]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
        return 0
    }
    if {[clock_root $source] eq [clock_root $inst]} {
        return 0
    }
    if {!$single} {
        return 1
    }
    set loads {}
    foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] ne "SI"} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"}]
}
