# ==============================================================================
# eco_slew.tcl : slew repair of a routed late change
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routed_edit.tcl
set ::clock_tree_built 1
open_stage {SS FF}

set revision $::env(QM_REVISION)
set block    [current_block]
set reports  $build/reports
file mkdir $reports

# ==============================================================================
# Slew on the routed wires
# ==============================================================================

set spef [file rootname $::env(QM_INPUT)].spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
set ::QM_MODE func
read_constraints
report_check_types -max_slew -violators > $reports/$stage.slew.rpt

# The stage's placement sees no wire, so a new gate can be hung on a net
# that already drives many loads far away (eco2: 31 loads on the scan
# flop of access_address[4], 0.45 ns against 0.32, run eco 05). The new
# loads of each such net are moved behind a buffer of their own.
set slow_nets {}
set report [open $reports/$stage.slew.rpt]
while {[gets $report line] >= 0} {
    if {[regexp "^(${revision}_\\S+)/(\\w+)\\s+\\S+\\s+\\S+\\s+-\\S+ \\(VIOLATED\\)" $line -> cell pin]} {
        set net [[[$block findInst $cell] findITerm $pin] getNet]
        if {[lsearch -exact $slow_nets [$net getName]] < 0} {
            lappend slow_nets [$net getName]
        }
    }
}
close $report
puts "qm: [llength $slow_nets] nets with new loads over the slew limit: $slow_nets"

if {[llength $slow_nets] == 0} {
    save_stage
    exit
}

# ==============================================================================
# Buffers for the new loads
# ==============================================================================

# Decap gives way only around the buffers, and the gaps left take filler,
# which has no metal. Decap placed again everywhere met the wires that stay:
# eco2's route of three buffers read 354 violations after its first pass,
# and its second pass stopped on a pin left without access (DRT-1231, run
# eco 13).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

set buffers {}
foreach name $slow_nets {
    set net [$block findNet $name]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match ${revision}_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${revision}_slew_[llength $buffers]]
    set output [odb::dbNet_create $block ${revision}_slew_net_[llength $buffers]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "qm: $name: [llength $loads] new loads behind [$buffer getName]"
}

# Decap within reach microns and rows rows of a buffer's place gives way
proc clear_decap {buffers microns rows} {
    set row_height [dbu 0.27]
    set reach      [dbu $microns]
    set cleared 0
    foreach inst [$::block getInsts] {
        if {![string match DECAP_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        foreach buffer $buffers {
            lassign [$buffer getLocation] x y
            if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
                && [$box yMax] > $y - $rows * $row_height && [$box yMin] < $y + ($rows + 1) * $row_height} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    puts "qm: $cleared decap cells cleared within $microns um and $rows rows of [llength $buffers] buffers"
}

# Every other cell is held while the buffers are legalized; where the
# cleared decap leaves no room, more gives way
foreach window {{2.0 1} {6.0 3} {18.0 9}} {
    clear_decap $buffers {*}$window
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {!$failed} {
        break
    }
    if {![string match *DPL-0036* $message] || $window eq {18.0 9}} {
        error "qm: the slew buffers were not legalized: $message"
    }
}
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# ==============================================================================
# Route
# ==============================================================================

filler_placement -prefix FILLER_SLEW_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
route_touched_nets $reports/$stage.drc.rpt

puts "qm: $revision slew repair: [llength $buffers] buffers added"
save_stage
