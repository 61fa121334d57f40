# ==============================================================================
# top_scan_swap.tcl : top flops replaced by their scan twins
# ==============================================================================

source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

open_stage
set block       [current_block]
set scan_enable [scan_enable_net]

# ==============================================================================
# Clock gates
# ==============================================================================

# Every gate must open in shift, so its test enable sits on scan_en
set gates     0
set misplaced {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        lappend misplaced [$inst getName]
    }
}
if {[llength $misplaced] > 0} {
    error "qm_top: [llength $misplaced] clock gates without scan_en on SE: [lrange $misplaced 0 4]"
}
puts "qm_top: $gates clock gates with SE on scan_en"

# ==============================================================================
# Swap
# ==============================================================================

# Each flop is rebuilt at the same place. Synchronizer first stages are
# swapped too; the stitch keeps them off the ends of the chains. The reset
# synchronizers use DFFASRHQN, which has no scan twin, and stay as they are.
# The scan enable is joined by the stitch after global placement, because a
# net of 5,500 pins across the spine swamps the placer's congestion and
# timing estimates.
set swapped 0
foreach inst [$block getInsts] {
    set master [scan_master $inst]
    if {$master eq ""} {
        continue
    }
    set group [$inst getGroup]
    set twin  [scan_twin $inst $master]

    # The centre cluster's flops keep their place in its group
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}

global_connect
check_supplies

# ==============================================================================
# Check
# ==============================================================================

set plain {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
        if {![regexp {^u_(core|ring)_reset_sync/} [$inst getName]]} {
            error "qm_top: [$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a reset synchronizer"
        }
    }
}
puts "qm_top: $swapped flops replaced by scan flops"
puts "qm_top: [llength $plain] reset synchronizer flops kept out of scan: $plain"

save_stage
