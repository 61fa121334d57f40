# ==============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_chains.tcl
open_stage

set block       [current_block]
set scan_enable [scan_enable_net]

# The stock scan_replace crashes on this kit, so each flop is rebuilt
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [scan_master $inst]
    if {$master eq ""} {
        continue
    }
    if {[is_first_stage $inst]} {
        lappend kept [$inst getName]
        continue
    }
    scan_twin $inst $master $scan_enable
    incr swapped
}

global_connect

puts "qm: $swapped flops replaced by scan flops"
puts "qm: [llength $kept] first synchronizer stages kept out of scan: $kept"

set plain {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "qm: [llength $plain] registers without scan: $plain"

save_stage
