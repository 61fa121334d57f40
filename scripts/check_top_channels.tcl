# ==============================================================================
# check_top_channels.tcl : channels and south strip of qm_top
# ==============================================================================

set root  [file normalize [file dirname [info script]]/..]
set check check_top_channels
source $root/scripts/check_layout.tcl

# ==============================================================================
# Settings and database
# ==============================================================================

read_settings $root/flow/qm_top/config.mk {TOP_PIPE_COUNT TOP_CORE_MARGIN TOP_CHANNEL TOP_CHANNEL_MAX TOP_STRIP TOP_ROW_HALO}
set block [read_input]
set unit  [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Partitions
# ==============================================================================

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qm_pipe"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
verdict "partitions: $setting(TOP_PIPE_COUNT) placed" [expr {[llength $partitions] == $setting(TOP_PIPE_COUNT)}] \
    "found [llength $partitions]"
if {[llength $partitions] < 2} {
    finish
}

set names [lmap inst $partitions {$inst getName}]
verdict "partitions: u_pipe0 to u_pipe3 from west to east" \
    [expr {$names eq {u_pipe0 u_pipe1 u_pipe2 u_pipe3}}] $names
foreach inst $partitions {
    verdict "partitions: [$inst getName] in R0 and fixed" \
        [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getOrient] [$inst getPlacementStatus]"
}

# ==============================================================================
# Channels
# ==============================================================================

set limit $setting(TOP_CHANNEL_MAX)
for {set i 0} {$i + 1 < [llength $partitions]} {incr i} {
    set west [[lindex $partitions $i] getBBox]
    set east [[lindex $partitions [expr {$i + 1}]] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    set label "[[lindex $partitions $i] getName] to [[lindex $partitions [expr {$i + 1}]] getName]"
    verdict [format "channels: %s %.3f um, plan %s, at most %s" $label $width $setting(TOP_CHANNEL) $limit] \
        [expr {$width > 0 && $width <= $limit}] [format "%.3f um" $width]

    # Routing only: no cell of any kind between the two partitions
    set x_low  [$west xMax]
    set x_high [$east xMin]
    set y_low  [expr {max([$west yMin], [$east yMin])}]
    set y_high [expr {min([$west yMax], [$east yMax])}]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            lappend inside [$inst getName]
        }
    }
    verdict "channels: $label holds no cell" [expr {[llength $inside] == 0}] \
        "[llength $inside] cells, first [lrange $inside 0 4]"
}

# ==============================================================================
# South strip
# ==============================================================================

# Core margin, the strip's rows and the row halo under the partitions
set depth [expr {$setting(TOP_CORE_MARGIN) + $setting(TOP_STRIP) + $setting(TOP_ROW_HALO)}]
foreach inst $partitions {
    set offset [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    verdict [format "strip: %s %.3f um above the south edge, plan %.3f" [$inst getName] $offset $depth] \
        [expr {abs($offset - $depth) < 0.005}] [format "%.3f um" $offset]
}

# Every pN_* port reaches its partition through a buffer in the strip
set strip_top [[[lindex $partitions 0] getBBox] yMin]
set ports 0
set bare {}
foreach bterm [$block getBTerms] {
    if {![regexp {^p[0-3]_} [$bterm getName]]} {
        continue
    }
    incr ports
    set net [$bterm getNet]
    set buffered 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst getBBox] yMax] <= $strip_top} {
                set buffered 1
            }
        }
    }
    if {!$buffered} {
        lappend bare [$bterm getName]
    }
}
verdict "strip: $ports pN_* ports, each through a strip buffer" [expr {$ports > 0 && [llength $bare] == 0}] \
    "[llength $bare] without, first [lrange $bare 0 4]"

finish
