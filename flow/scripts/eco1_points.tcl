# ==============================================================================
# eco1_points.tcl : strict priority joined at its points of change
# ==============================================================================

# Sourced by eco.tcl in place of the cone copy. The frozen event, pick and
# pointer logic stay, and the new logic is joined to them where the function
# changes.

proc flag_key {register index} {
    return "$register\\\[$index\\\]"
}

# Word of a register's output, which every netlist takes from QN
proc register_word {key} {
    if {![info exists ::registers(routed,$key)]} {
        error "qm: no register $key in the partition"
    }
    return [expr {~[source_word "reg:$key"] & $::mask}]
}

# A net of the partition with the function and exactly the sources given,
# the one nearest the registers where a buffer chain carries it. A word
# alone can name a net that differs in a rare term: the enqueue stage's next
# value of a zero-weight flag has the flag's word but also reads the
# enqueue's queue and valid, and the first route of run eco 04 took it for
# queue 152, and a net that also reads the deficit state for core_reset_n.
proc matching_net {value sources} {
    if {[info exists ::made($value)]} {
        return $::made($value)
    }
    if {![info exists ::nets_of_word]} {
        foreach key [array names ::words routed,*] {
            lappend ::nets_of_word($::words($key)) [string range $key 7 end]
        }
    }
    if {![info exists ::nets_of_word($value)]} {
        return ""
    }
    set found ""
    foreach name $::nets_of_word($value) {
        if {[support routed $name] != $sources} {
            continue
        }
        set net [$::block findNet $name]
        set found $net
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
                set input [[$iterm getNet] getName]
            }
        }
        if {$input eq "" || ![info exists ::words(routed,$input)] || $::words(routed,$input) != $value} {
            return $net
        }
    }
    return $found
}

# A register's output, or its inverse
proc register_net {key {polarity 1}} {
    set value [register_word $key]
    if {!$polarity} {
        set value [expr {~$value & $::mask}]
    }
    set sources [source_bit "reg:$key"]
    set net [matching_net $value $sources]
    if {$net eq ""} {
        set inverse [matching_net [expr {~$value & $::mask}] $sources]
        if {$inverse eq ""} {
            error "qm: no net carries register $key"
        }
        set net [gate INVx2_ASAP7_75t_R A $inverse]
        set ::made($value) $net
    }
    return $net
}

# A net of the function, or a new gate that makes it
proc function_net {value sources master args} {
    set net [matching_net $value $sources]
    if {$net eq ""} {
        set net [gate $master {*}$args]
        set ::made($value) $net
    }
    return $net
}

# The strongest drive of a master's function for a copy with many loads
proc strongest {master} {
    foreach drive {x6 x4} {
        regsub {x[0-9]+(f?)_ASAP7} $master "${drive}\\1_ASAP7" candidate
        if {$candidate ne $master && [$::db findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return $master
}

proc or_tree {nets} {
    while {[llength $nets] > 1} {
        set next {}
        while {[llength $nets]} {
            set group [lrange $nets 0 3]
            set nets  [lrange $nets 4 end]
            switch [llength $group] {
                4 { lappend next [gate OR4x2_ASAP7_75t_R A [lindex $group 0] B [lindex $group 1] C [lindex $group 2] D [lindex $group 3]] }
                3 { lappend next [gate OR3x2_ASAP7_75t_R A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]] }
                2 { lappend next [gate OR2x4_ASAP7_75t_R A [lindex $group 0] B [lindex $group 1]] }
                1 { lappend next [lindex $group 0] }
            }
        }
        set nets $next
    }
    return [lindex $nets 0]
}

# Sum of three-input products, two to a cell. The partition's own netlist
# has no AO333 (ten inputs in 0.65 to 0.70 um): 1,435 of the 2,162 route
# violations at which run eco 11 stopped lay on or beside its 208 AO333.
proc sum_of_products {terms} {
    set sums {}
    while {[llength $terms]} {
        set group [lrange $terms 0 1]
        set terms [lrange $terms 2 end]
        switch [llength $group] {
            2 {
                lassign $group first second
                lappend sums [gate AO33x2_ASAP7_75t_R \
                    A1 [lindex $first 0] A2 [lindex $first 1] A3 [lindex $first 2] \
                    B1 [lindex $second 0] B2 [lindex $second 1] B3 [lindex $second 2]]
            }
            1 {
                lassign [lindex $group 0] a b c
                lappend sums [gate AND3x2_ASAP7_75t_R A $a B $b C $c]
            }
        }
    }
    return [or_tree $sums]
}

# All loads of a net move to another, except the cells given
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $keep} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
        incr moved
    }
    return $moved
}

# Whether a net's logic cone, up to registers, macros and ports, holds
# another net
proc cone_holds {net target} {
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        if {$current eq $target} {
            return 1
        }
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        set driver [net_driver $current]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            continue
        }
        set inst [$driver getInst]
        if {[master_kind [[$inst getMaster] getName]] ne "logic"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return 0
}

proc driver_master {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}

# Endpoints that a load pin leads to, in the netlist as read
foreach key [array names ::cell_pins routed,*] {
    set cell [string range $key 7 end]
    set outputs [output_pins $::cell_master(routed,$cell)]
    foreach {pin net} $::cell_pins($key) {
        if {$pin in $outputs} {
            lappend ::outputs_of($cell) $net
        } else {
            lappend ::loads_of($net) [list $cell $pin]
        }
    }
}
foreach key [array names ::endpoints routed,O:*] {
    lappend ::ports_of($::endpoints($key)) [string range $key 7 end]
}

proc pin_reach {cell pin} {
    switch [master_kind $::cell_master(routed,$cell)] {
        flop    { return [expr {$pin eq "D" ? [list D:[register_key $cell]] : [list scan]}] }
        gate    { return [list $pin:$cell] }
        macro   { return [list M:$cell/$pin] }
        default { return [cell_reach $cell] }
    }
}

proc cell_reach {cell} {
    if {![info exists ::reach_of($cell)]} {
        set ::reach_of($cell) {}
        set result {}
        foreach net [lsort -unique $::outputs_of($cell)] {
            if {[info exists ::ports_of($net)]} {
                lappend result {*}$::ports_of($net)
            }
            if {[info exists ::loads_of($net)]} {
                foreach load $::loads_of($net) {
                    lappend result {*}[pin_reach {*}$load]
                }
            }
        }
        set ::reach_of($cell) [lsort -unique $result]
    }
    return $::reach_of($cell)
}

# Loads of a frozen net that lead only to endpoints matching a pattern take
# another net. A gate that also leads elsewhere is copied, and the copy takes
# the new net and passes the change on. Buffers and inverters of the frozen
# net are passed over where every net of its function is given.
proc substitute {from to pattern {carriers_given 1}} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [$inst getName]
        set pin  [[$iterm getMTerm] getName]
        if {![info exists ::cell_master(routed,$cell)]
            || ($carriers_given && [regexp {^(BUF|INV)} $::cell_master(routed,$cell)])} {
            continue
        }
        if {[info exists ::copy_of($cell)]} {
            set other [$::copy_of($cell) findITerm $pin]
            $other disconnect
            $other connect $to
            continue
        }
        set reach [pin_reach $cell $pin]
        set inside 0
        set outside 0
        foreach point $reach {
            if {[string match $pattern $point]} {
                incr inside
            } else {
                incr outside
            }
        }
        if {$inside == 0} {
            continue
        }
        if {$outside == 0} {
            $iterm disconnect
            $iterm connect $to
            incr ::rewired
            continue
        }
        if {[master_kind $::cell_master(routed,$cell)] ne "logic"} {
            error "qm: $cell/$pin leads inside and outside $pattern"
        }
        set copy [new_cell $::cell_master(routed,$cell)]
        set ::copy_of($cell) $copy
        incr ::copies
        foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND} || [$other isOutputSignal]} {
                continue
            }
            [$copy findITerm [[$other getMTerm] getName]] connect [expr {$other eq $iterm ? $to : [$other getNet]}]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set copied [new_net]
                [$copy findITerm [[$output getMTerm] getName]] connect $copied
                substitute [$output getNet] $copied $pattern 0
                if {[llength [$copied getITerms]] > 9} {
                    $copy swapMaster [$::db findMaster [strongest [[$copy getMaster] getName]]]
                }
            }
        }
    }
}

# ==============================================================================
# Flags
# ==============================================================================

for {set queue 0} {$queue < 256} {incr queue} {
    set nonempty($queue)    [register_word [flag_key u_sched/u_queue_state/nonempty $queue]]
    set queue_of_nonempty($nonempty($queue)) $queue
}

# ==============================================================================
# Sendable slices
# ==============================================================================

# The cells of the event unit with a master matching pattern, each with the
# queue whose flag (a word of the lookup array, by name) each of its terms A
# and B reads; cells that read no such flag are left out
proc event_terms {pattern lookup} {
    upvar #0 $lookup queue_of
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match u_sched/u_event/* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set term_queue {}
        foreach term {A B} {
            foreach index {1 2 3} {
                set value [word routed [[[$inst findITerm $term$index] getNet] getName]]
                if {[info exists queue_of($value)]} {
                    dict set term_queue $term $queue_of($value)
                }
            }
        }
        if {[dict size $term_queue]} {
            lappend found $inst $term_queue
        }
    }
    return $found
}

# The AO33 cells of the event unit whose terms read queues' nonempty flags
# each sum the terms (nonempty, not zero weight, positive) of two queues of
# one slice; the unit's other AO33 cells (the rotation's masks) read no
# queue. An AO221 adds the zero-weight backlog of both queues to the sum and
# takes its loads, so a slice is able to send when one of its queues of
# weight zero holds a packet.
set event_cells 0
set event_queues {}
foreach {inst term_queue} [event_terms AO33x* queue_of_nonempty] {
    if {[dict size $term_queue] != 2} {
        error "qm: [$inst getName] does not sum the terms of two queues"
    }
    set first  [dict get $term_queue A]
    set second [dict get $term_queue B]
    set frozen [[$inst findITerm Y] getNet]
    set sum [gate AO221x1_ASAP7_75t_R \
        A1 [register_net [flag_key u_sched/u_queue_state/nonempty $first]] \
        A2 [register_net [flag_key u_sched/u_queue_state/zero_weight $first]] \
        B1 [register_net [flag_key u_sched/u_queue_state/nonempty $second]] \
        B2 [register_net [flag_key u_sched/u_queue_state/zero_weight $second]] \
        C  $frozen]
    move_loads $frozen $sum [list [[lindex $created_cells end] getName]]
    set pair_sum([lsort -integer [list $first $second]]) $sum
    lappend event_queues $first $second
    incr event_cells
}
if {[llength [lsort -unique $event_queues]] != 256} {
    error "qm: the event terms cover [llength [lsort -unique $event_queues]] of 256 queues"
}
puts "qm: $event_cells event sums take the zero-weight backlog"

# The unit sums each pair once more in the inverse sense for its changed
# slices: an OA33 over the inverted flags, (not nonempty, zero weight, not
# positive) of two queues. Each takes the inverse of the AO33 that now sums
# the same two queues, and its old loads move there.
for {set queue 0} {$queue < 256} {incr queue} {
    set queue_of_empty([expr {~$nonempty($queue) & $::mask}]) $queue
}
set inverse_cells 0
set inverse_queues {}
foreach {inst term_queue} [event_terms OA33x* queue_of_empty] {
    set pair [lsort -integer [dict values $term_queue]]
    if {[dict size $term_queue] != 2 || ![info exists pair_sum($pair)]} {
        error "qm: [$inst getName] does not take the inverse terms of two queues that one event sum adds"
    }
    set output [$inst findITerm Y]
    set inverse [gate INVx2_ASAP7_75t_R A $pair_sum($pair)]
    move_loads [$output getNet] $inverse {}
    # The sum and the inverters that feed only it are swept with the dead gates
    lappend dropped_nets [$output getNet]
    lappend inverse_queues {*}$pair
    incr inverse_cells
}
# Not every slice has such a sum; the comparison of every endpoint with the
# revised netlist below judges the whole change
puts "qm: $inverse_cells inverse event sums of [llength [lsort -unique $inverse_queues]] queues take the inverse of the new sums"

# ==============================================================================
# Zero-weight pick
# ==============================================================================

# Grant slice decode
for {set bit 0} {$bit < 5} {incr bit} {
    set key [flag_key grant_slice_pin $bit]
    set slice_bit($bit,1) [register_word $key]
    set slice_bit($bit,0) [expr {~$slice_bit($bit,1) & $::mask}]
    set slice_source($bit) [source_bit "reg:$key"]
    set slice_net($bit,1) [register_net $key 1]
    set slice_net($bit,0) [register_net $key 0]
}
for {set low 0} {$low < 4} {incr low} {
    set first  [expr {$low & 1}]
    set second [expr {$low >> 1}]
    set low_word($low) [expr {$slice_bit(0,$first) & $slice_bit(1,$second)}]
    set low_net($low) [function_net $low_word($low) [expr {$slice_source(0) | $slice_source(1)}] AND2x4_ASAP7_75t_R \
        A $slice_net(0,$first) B $slice_net(1,$second)]
}
for {set high 0} {$high < 8} {incr high} {
    set first  [expr {$high & 1}]
    set second [expr {($high >> 1) & 1}]
    set third  [expr {$high >> 2}]
    set high_word($high) [expr {$slice_bit(2,$first) & $slice_bit(3,$second) & $slice_bit(4,$third)}]
    set high_net($high) [function_net $high_word($high) [expr {$slice_source(2) | $slice_source(3) | $slice_source(4)}] \
        AND3x2_ASAP7_75t_R A $slice_net(2,$first) B $slice_net(3,$second) C $slice_net(4,$third)]
}
set all_slice_sources [expr {$slice_source(0) | $slice_source(1) | $slice_source(2) | $slice_source(3) | $slice_source(4)}]
for {set slice 0} {$slice < 32} {incr slice} {
    set value [expr {$low_word([expr {$slice & 3}]) & $high_word([expr {$slice >> 2}])}]
    set select($slice) [function_net $value $all_slice_sources AND2x4_ASAP7_75t_R \
        A $low_net([expr {$slice & 3}]) B $high_net([expr {$slice >> 2}])]
}

# Backlogged zero-weight queue at each place of the granted slice
for {set place 0} {$place < 8} {incr place} {
    set terms {}
    for {set slice 0} {$slice < 32} {incr slice} {
        set queue [expr {$slice * 8 + $place}]
        lappend terms [list $select($slice) [register_net [flag_key u_sched/u_queue_state/nonempty $queue]] \
            [register_net [flag_key u_sched/u_queue_state/zero_weight $queue]]]
    }
    set waiting($place) [sum_of_products $terms]
}

# Lowest such place
set lower [or_tree [list $waiting(0) $waiting(1) $waiting(2) $waiting(3)]]
set upper [or_tree [list $waiting(4) $waiting(5) $waiting(6) $waiting(7)]]
set priority_found  [gate OR2x4_ASAP7_75t_R A $lower B $upper]
set priority_missed [gate INVx3_ASAP7_75t_R A $priority_found]
set priority_pick(2) [gate INVx1_ASAP7_75t_R A $lower]
set first_pair  [gate NOR2x1_ASAP7_75t_R A $waiting(0) B $waiting(1)]
set fifth_pair  [gate NOR2x1_ASAP7_75t_R A $waiting(4) B $waiting(5)]
set priority_pick(1) [gate AO22x2_ASAP7_75t_R A1 $lower A2 $first_pair B1 $priority_pick(2) B2 $fifth_pair]
foreach place {0 2 4 6} {
    set empty($place) [gate INVx1_ASAP7_75t_R A $waiting($place)]
}
set lower_odd [gate OA21x2_ASAP7_75t_R A1 $waiting(1) A2 $empty(2) B $empty(0)]
set upper_odd [gate OA21x2_ASAP7_75t_R A1 $waiting(5) A2 $empty(6) B $empty(4)]
set priority_pick(0) [gate AO22x2_ASAP7_75t_R A1 $lower A2 $lower_odd B1 $priority_pick(2) B2 $upper_odd]

# ==============================================================================
# Frozen pick and found nets
# ==============================================================================

# With the grant valid and out of reset, the response registers load the
# frozen pick and found. Their words in that state name the nets that carry
# them: a net that matches there and in the free state does not depend on
# the grant or the reset.
foreach key [array names ::source_of routed,*] {
    set ::source_of(held,[string range $key 7 end]) $::source_of($key)
}
foreach key [array names ::cell_pins routed,*] {
    set name [string range $key 7 end]
    set ::cell_pins(held,$name)   $::cell_pins($key)
    set ::cell_master(held,$name) $::cell_master(routed,$name)
}
set held_keys {reg:grant_valid_pin reg:core_reset_n}
foreach key $held_keys {
    register_word [string range $key 4 end]
    set saved($key) [source_word $key]
    set ::source_words($key) 0
}
foreach key [array names ::source_of routed,*] {
    word held [string range $key 7 end]
}
foreach key $held_keys {
    set ::source_words($key) $saved($key)
}

proc frozen_roots {value} {
    set roots {}
    foreach key [array names ::source_of routed,*] {
        set net [string range $key 7 end]
        if {$::words(held,$net) == $value && $::words(routed,$net) == $value
            && ![string match BUF* [driver_master [$::block findNet $net]]]} {
            lappend roots $net
        }
    }
    return $roots
}

set response_found u_sched/u_wdrr/response_found
for {set bit 0} {$bit < 3} {incr bit} {
    set pick_word($bit) [word held $::endpoints(routed,D:[flag_key u_sched/u_wdrr/response_queue $bit])]
}

# Every load of the frozen pick takes the zero-weight pick while one waits.
# The pointer loads it too, but a zero-weight grant does not move it.
for {set bit 0} {$bit < 3} {incr bit} {
    set roots [frozen_roots $pick_word($bit)]
    if {[llength $roots] != 1} {
        error "qm: pick bit $bit is carried by [llength $roots] frozen nets: $roots"
    }
    set frozen [$block findNet [lindex $roots 0]]
    set pick [gate AO22x2_ASAP7_75t_R A1 $priority_found A2 $priority_pick($bit) B1 $priority_missed B2 $frozen]
    set moved [move_loads $frozen $pick [list [[lindex $created_cells end] getName]]]
    set pick_net($bit) $pick
    puts "qm: pick bit $bit at [$frozen getName], $moved loads"
}

# Synthesis can fold a pick bit into the response register's load enable,
# so that the register reads factors of the bit and never the net found
# above (bits 1 and 2 of the partition with refills in rotation, whose only
# whole copies are the read row). Such a register takes the zero-weight pick
# at its D pin on a zero-weight grant.
set joined 0
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [$block findInst $::registers(routed,[flag_key u_sched/u_wdrr/response_queue $bit])]
    set data [$flop findITerm D]
    set frozen [$data getNet]
    if {[cone_holds $frozen $pick_net($bit)]} {
        continue
    }
    if {![info exists priority_load]} {
        set priority_load [gate AND2x2_ASAP7_75t_R A $priority_found B [register_net grant_valid_pin]]
        set priority_kept [gate NAND2x1_ASAP7_75t_R A $priority_found B [register_net grant_valid_pin]]
    }
    set response [gate AO22x1_ASAP7_75t_R A1 $priority_load A2 $priority_pick($bit) B1 $priority_kept B2 $frozen]
    $data disconnect
    $data connect $response
    incr joined
}
puts "qm: $joined response queue bits joined at their D pins"

# The pointer reads the grant as not valid on a zero-weight grant, so it
# stays where it is. Gates that the pointer shares with other registers are
# copied for it.
set valid [register_word grant_valid_pin]
set invalid [register_net grant_valid_pin 0]
set pointer_valid(1) [gate NOR2x2_ASAP7_75t_R A $invalid B $priority_found]
set pointer_valid(0) [gate OR2x4_ASAP7_75t_R A $invalid B $priority_found]
set rewired 0
set copies 0
foreach key [array names ::source_of routed,*] {
    set net [string range $key 7 end]
    foreach polarity {1 0} {
        set value [expr {$polarity ? $valid : ~$valid & $::mask}]
        if {$::words(routed,$net) == $value && [support routed $net] == [source_bit reg:grant_valid_pin]} {
            substitute [$block findNet $net] $pointer_valid($polarity) D:u_sched/u_wdrr/pointer*
        }
    }
}
puts "qm: pointer valid at $rewired pins, $copies shared gates copied"

# The response is found on a zero-weight grant too
set flop [$block findInst $::registers(routed,$response_found)]
set data [$flop findITerm D]
set frozen [$data getNet]
set response [gate AO31x2_ASAP7_75t_R A1 $priority_found \
    A2 [register_net grant_valid_pin] A3 [register_net core_reset_n] B $frozen]
$data disconnect
$data connect $response

# New gates that nothing reads, such as a polarity of the pointer's valid
# that no load took
set unread 1
while {$unread} {
    set unread 0
    foreach inst $created_cells {
        set output [[$inst findITerm [lindex [output_pins [[$inst getMaster] getName]] 0]] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            set created_cells [lsearch -all -inline -not -exact $created_cells $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set unread 1
            break
        }
    }
}
puts "qm: [llength $created_cells] cells added at the points of change"
