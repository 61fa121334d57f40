# ==============================================================================
# scan_chains.tcl : scan twins, chain order and stitching
# ==============================================================================

proc scan_enable_net {} {
    set net [[[current_block] findBTerm scan_en] getNet]
    if {$net eq "NULL"} {
        error "$::log_prefix: scan_en drives nothing"
    }
    return $net
}

# The master of a plain flop's scan twin, or empty for any other cell
proc scan_master {inst} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# swapMaster refuses masters with other pins, so a flop is rebuilt under its
# own name. The twin's SE joins the scan enable where one is given.
proc scan_twin {inst master {scan_enable NULL}} {
    set name [$inst getName]
    set twin [odb::dbInst_create [current_block] $master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    if {$scan_enable ne "NULL"} {
        [$twin findITerm SE] connect $scan_enable
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

# ==============================================================================
# Chains
# ==============================================================================

# Scan flops as {x y inst}, by the clock behind them, which must have chains
proc scan_flops {chains} {
    set flops {}
    foreach inst [[current_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root $inst]
        if {![dict exists $chains $clock]} {
            error "$::log_prefix: scan flop [$inst getName] on clock '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $x $y $inst]
    }
    return $flops
}

# A clock's flops are cut into stripes of equal count from west to east, one
# stripe a chain, and each stripe is walked in 10 um bands from the north,
# alternating direction. Returns each chain's flops in order.
proc scan_walks {flops count} {
    set band   [dbu 10.0]
    set sorted [lsort -integer -index 0 $flops]
    set total  [llength $sorted]
    set walks  {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set low  [expr {$chain * $total / $count}]
        set high [expr {($chain + 1) * $total / $count - 1}]
        set walk {}
        foreach flop [lrange $sorted $low $high] {
            lassign $flop x y inst
            set row [expr {-($y / $band)}]
            set key [expr {($row % 2) ? -$x : $x}]
            lappend walk [list $row $key $inst]
        }
        set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
        lappend walks [lmap step $walk {lindex $step 2}]
    }
    return $walks
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
