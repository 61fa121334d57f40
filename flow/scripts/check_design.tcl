# ==============================================================================
# check_design.tcl : constraints and supplies of a placed partition
# ==============================================================================

source [file dirname [info script]]/common.tcl
open_stage

source [file dirname [info script]]/../../scripts/check_layout.tcl
set check check_design
set block [current_block]

# ==============================================================================
# Constraints
# ==============================================================================

# check_setup prints each offender and returns 0 when it finds any. In shift
# mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# the gated registers read as unconstrained there. Their endpoints are judged
# in the flow's mode, where scan_en is free, and in func.
if {$qm_mode eq "shift"} {
    set clean [check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]
    verdict "constraints: check_setup in mode shift, without unconstrained endpoints" $clean
} else {
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
    verdict "constraints: check_setup in mode $qm_mode" $clean
}

# ==============================================================================
# Supplies
# ==============================================================================

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply: every supply pin on a net of its kind" [expr {[llength $floating] == 0}] \
    "[llength $floating] pins, first [lrange $floating 0 9]"

# Before legalization the cells are off their rows, so only the grid itself
# is judged then
set legal [expr {![catch {check_placement} message]}]
foreach net {VDD VSS} {
    if {$legal} {
        set ok [expr {![catch {check_power_grid -net $net} message]}]
        verdict "supply: $net grid and every cell connected" $ok $message
    } else {
        set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
        verdict "supply: $net grid connected (cells not yet legal)" $ok $message
    }
}

finish
