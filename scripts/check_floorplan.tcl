# ==============================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan plan
# ==============================================================================

set root  [file normalize [file dirname [info script]]/..]
set check check_floorplan
source $root/scripts/check_layout.tcl
source $root/flow/scripts/netlist.tcl

# ==============================================================================
# Settings and database
# ==============================================================================

read_settings $root/flow/qm_pipe/config.mk \
    {QM_UTILIZATION QM_MACRO_HALO_X QM_MACRO_HALO_Y QM_SCAN_CHAINS MAX_ROUTING_LAYER QM_PIN_LAYER_NS QM_PIN_LAYER_EW}
set block [read_input]
set tech  [[ord::get_db] getTech]
set unit  [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ==============================================================================
# Utilization
# ==============================================================================

# Fill and decap of a routed database are left out, and taps are counted
set area 0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr spacers
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts [format "utilization: cells and macros %.1f um2 over a core of %.1f um2, %d fill and decap cells left out" \
    [expr {$area / $unit / $unit}] [expr {double([$core dx]) * [$core dy] / $unit / $unit}] $spacers]
set target $setting(QM_UTILIZATION)
verdict [format "utilization %.1f%% within %s +- 2" $utilization $target] \
    [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%%" $utilization]

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Count and orientation of each kind, and the edge each stack sits against
set expected {
    fakeram_256x64     {MY 2 west R0 2 channel}
    fakeram7_256x32    {MY 1 west}
    fakeregfile_128x64 {MY 2 channel R0 2 east}
}
set edge_tolerance [expr {round(0.1 * $unit)}]
dict for {master plan} $expected {
    foreach {orientation count edge} $plan {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation} {
                lappend found $inst
            }
        }
        verdict "macros: $count $master in $orientation" [expr {[llength $found] == $count}] \
            "found [llength $found]"
        foreach inst $found {
            set box [$inst getBBox]
            switch $edge {
                west    { set ok [expr {abs([$box xMin] - [$core xMin]) <= $edge_tolerance}] }
                east    { set ok [expr {abs([$box xMax] - [$core xMax]) <= $edge_tolerance}] }
                channel { set ok [expr {[$box xMin] - [$core xMin] > 10 * $unit && [$core xMax] - [$box xMax] > 10 * $unit}] }
            }
            verdict "macros: [$inst getName] $orientation against the $edge" $ok \
                [format "at %.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
        }
    }
}
set total 0
dict for {master plan} $expected {
    foreach {orientation count edge} $plan {
        incr total $count
    }
}
verdict "macros: $total in all" [expr {[llength $macros] == $total}] "found [llength $macros]"

# Fixed, inside the core, on the manufacturing grid, clear of each other
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid < 1} {
    set grid 1
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    verdict "macros: $name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    verdict "macros: $name inside the core" \
        [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getOrigin] x y
    verdict "macros: $name on the manufacturing grid" [expr {$x % $grid == 0 && $y % $grid == 0}] "origin $x $y"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set overlap [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
        if {$overlap} {
            verdict "macros: no overlap" 0 "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}

# Keep-out: no standard cell inside a macro or its halo
set halo_x [expr {round($setting(QM_MACRO_HALO_X) * $unit)}]
set halo_y [expr {round($setting(QM_MACRO_HALO_Y) * $unit)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set c [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$c xMax] > [$m xMin] - $halo_x && [$c xMin] < [$m xMax] + $halo_x &&
            [$c yMax] > [$m yMin] - $halo_y && [$c yMin] < [$m yMax] + $halo_y} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
verdict "macros: halos of $setting(QM_MACRO_HALO_X) by $setting(QM_MACRO_HALO_Y) um clear" \
    [expr {[llength $intruders] == 0}] "[llength $intruders] cells, first [lrange $intruders 0 4]"

# ==============================================================================
# Pins
# ==============================================================================

set sides {
    bottom {clk desc_* enq_* deq_* head_*}
    top    {grant_* result_* event_* rst_n ring_rst_n ring_clk scan_*}
    left   {ring_in_*}
    right  {ring_out_*}
}
set max_layer [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
set misplaced {}
set high {}
set unplaced {}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $max_layer} {
                lappend high "$name on [$layer getName]"
            }
            switch $side {
                bottom  { set ok [expr {[$box yMin] == [$die yMin]}] }
                top     { set ok [expr {[$box yMax] == [$die yMax]}] }
                left    { set ok [expr {[$box xMin] == [$die xMin]}] }
                right   { set ok [expr {[$box xMax] == [$die xMax]}] }
                default { set ok 0 }
            }
            if {!$ok} {
                lappend misplaced "$name (wants [expr {$side eq {} ? {a group} : $side}])"
            }
        }
    }
}
verdict "pins: $signals signal pins placed" [expr {[llength $unplaced] == 0}] "unplaced [lrange $unplaced 0 9]"
verdict "pins: each group on its edge" [expr {[llength $misplaced] == 0}] "[llength $misplaced] off, first [lrange $misplaced 0 9]"
verdict "pins: no signal pin above $setting(MAX_ROUTING_LAYER)" [expr {[llength $high] == 0}] [lrange $high 0 9]

set clock [$block findBTerm clk]
if {$clock ne "NULL" && [llength [$clock getBPins]]} {
    set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    verdict [format "pins: clk %.2f um from the centre of the south edge" [um $offset]] \
        [expr {$offset <= 0.02 * [$die dx]}]
} else {
    verdict "pins: clk placed" 0 "no clk pin"
}

# ==============================================================================
# Routing layers
# ==============================================================================

verdict "layers: signals end at M6" [expr {$setting(MAX_ROUTING_LAYER) eq "M6"}] $setting(MAX_ROUTING_LAYER)

# Routed wires are walked segment by segment. A placed database has none.
set wired {}
set decoder [odb::dbWireDecoder]
set layer_steps [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                      $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in $layer_steps && [[$decoder getLayer] getRoutingLevel] > $max_layer} {
            lappend wired [$net getName]
            break
        }
    }
}
verdict "layers: no signal wire above M6" [expr {[llength $wired] == 0}] [lrange $wired 0 9]
foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict "layers: $supply pins on M8 and M9" [expr {"M8" in $layers && "M9" in $layers}] "[lsort -unique $layers]"
}

# ==============================================================================
# Scan chains
# ==============================================================================

set plan {}
foreach entry $setting(QM_SCAN_CHAINS) {
    lassign [split $entry :] domain range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set port $first} {$port <= $last} {incr port} {
        dict set plan $port $domain
    }
}

set chained {}
dict for {port domain} $plan {
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict "scan: chain $port" 0 "no scan_in\[$port\] or scan_out\[$port\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set problem ""
    set domains {}
    while {$problem eq ""} {
        set next {}
        set ended 0
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$port\]"} {
                    set ended 1
                }
                continue
            }
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            set problem "[llength $next] scan inputs after $length flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} {
            set problem "[$flop getName] is in two chains or a loop"
            break
        }
        dict set chained [$flop getName] $port
        incr length
        dict set domains [clock_root $flop] 1
        if {[string match *ASYNC* [[$flop getMaster] getName]] || [$flop findITerm RESETN] ne "NULL"} {
            set problem "[$flop getName] is a reset synchronizer flop"
        } elseif {[is_first_stage $flop]} {
            set problem "[$flop getName] is the first stage of a synchronizer"
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "[$flop getName] drives nothing"
        }
    }
    set lengths($port) $length
    verdict "scan: chain $port from scan_in to scan_out" [expr {$problem eq "" && $length > 0}] \
        [expr {$problem eq "" ? "empty" : $problem}]
    verdict "scan: chain $port on $domain alone" [expr {[dict keys $domains] eq [list $domain]}] \
        "clocks [dict keys $domains]"
}

# Chains of one clock within one flop of each other
dict for {port domain} $plan {
    if {[info exists lengths($port)]} {
        lappend by_domain($domain) $lengths($port)
    }
}
foreach domain [array names by_domain] {
    set sizes $by_domain($domain)
    set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
    verdict "scan: [llength $sizes] chains on $domain balanced ($sizes)" [expr {$spread <= 1}] "spread $spread"
}

# Every scan flop is in a chain
set loose {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
verdict "scan: every scan flop chained ([dict size $chained])" [expr {[llength $loose] == 0}] \
    "[llength $loose] left out, first [lrange $loose 0 4]"

finish
