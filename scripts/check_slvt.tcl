# ==============================================================================
# check_slvt.tcl : SLVT share of cells and area by level
# ==============================================================================

source [file join [file dirname [info script]] check_report.tcl]

set platform $::env(PLATFORM_DIR)
set started  [clock seconds]
set lines    {}

proc fail_early {reason} {
    global lines
    lappend lines "check_slvt: $reason"
    finish 1
}

foreach variable {CHECK_TOP_NETLIST CHECK_PIPE_NETLIST} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail_early "$variable: cannot read [expr {[info exists ::env($variable)] ? $::env($variable) : {(not set)}}]"
    }
}

# An empty limit reports the share without judging it
set limit ""
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit $::env(SLVT_LIMIT)
}

# ==============================================================================
# Cell layouts and netlists
# ==============================================================================

# The cell LEFs alone define the masters, so a cell that no flavour or SRAM
# provides stops the link.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Masters without timing views are expected here: only layouts are counted
suppress_message ORD 2011

read_verilog $::env(CHECK_PIPE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {[catch {link_design qm_top} message]} {
    fail_early "link_design stopped ($message); the log names the cause"
}
set block [ord::get_db_block]
set unit  [$block getDefUnits]

# ==============================================================================
# Count by level and flavour
# ==============================================================================

set levels {top u_pipe0 u_pipe1 u_pipe2 u_pipe3}
foreach level $levels {
    foreach key {cells slvt lvt rvt sram area slvt_area macros physical} {
        set count($level,$key) 0
    }
}

set unknown {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set level  top
    regexp {^(u_pipe[0-3])/} $name -> level

    set type [$master getType]
    if {[$master isBlock]} {
        incr count($level,macros)
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr count($level,physical)
        continue
    }

    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    incr count($level,cells)
    set count($level,area) [expr {$count($level,area) + $area}]
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} {
            incr count($level,slvt)
            set count($level,slvt_area) [expr {$count($level,slvt_area) + $area}]
        }
        {_ASAP7_75t_L$} { incr count($level,lvt) }
        {_ASAP7_75t_R$} { incr count($level,rvt) }
        {_ASAP7_75t_SRAM$} { incr count($level,sram) }
        default         { lappend unknown "$name ([$master getName])" }
    }
}

if {![llength [$block getInsts]] || $count(u_pipe3,cells) == 0 || $count(top,cells) == 0} {
    fail_early "the linked design lacks a level: top $count(top,cells) cells, u_pipe3 $count(u_pipe3,cells) cells"
}

# ==============================================================================
# Report
# ==============================================================================

lappend lines "SLVT share of logic cells (fill, decap, taps and SRAMs left out)"
lappend lines [format "%-14s %s" "top netlist" $::env(CHECK_TOP_NETLIST)]
lappend lines [format "%-14s %s" "pipe netlist" $::env(CHECK_PIPE_NETLIST)]
lappend lines ""
lappend lines [format "%-8s  %8s  %7s  %7s  %7s  %7s  %11s  %11s  %7s" \
    level cells RVT LVT SLVT "SLVT %" "area um2" "SLVT um2" "area %"]

set block_total {}
foreach key {cells slvt lvt rvt area slvt_area} {
    dict set block_total $key 0
}
set worst 0.0
foreach level [concat $levels block] {
    if {$level eq "block"} {
        foreach key {cells slvt lvt rvt area slvt_area} {
            set count(block,$key) [dict get $block_total $key]
        }
    } else {
        foreach key {cells slvt lvt rvt area slvt_area} {
            dict set block_total $key [expr {[dict get $block_total $key] + $count($level,$key)}]
        }
    }
    set share      [expr {100.0 * $count($level,slvt) / $count($level,cells)}]
    set area_share [expr {100.0 * $count($level,slvt_area) / $count($level,area)}]
    set worst [expr {max($worst, $share)}]
    lappend lines [format "%-8s  %8d  %7d  %7d  %7d  %7.2f  %11.1f  %11.1f  %7.2f" \
        $level $count($level,cells) $count($level,rvt) $count($level,lvt) $count($level,slvt) \
        $share $count($level,area) $count($level,slvt_area) $area_share]
}

lappend lines ""
lappend lines [format "%-22s %s" "macros by level" [join [lmap level $levels {format "%s %d" $level $count($level,macros)}] ", "]]
lappend lines [format "%-22s %s" "SRAM-Vt cells" [join [lmap level $levels {format "%s %d" $level $count($level,sram)}] ", "]]
lappend lines [format "%-22s %s" "physical-only cells" [join [lmap level $levels {format "%s %d" $level $count($level,physical)}] ", "]]
lappend lines [format "%-22s %d %s" "unknown masters" [llength $unknown] [lrange $unknown 0 4]]

set failed [expr {[llength $unknown] > 0}]
if {$limit eq ""} {
    lappend lines "limit: none set, share reported only; unknown masters fail"
} else {
    lappend lines [format "limit: SLVT at most %s%% of the cells of every level, worst %.2f%%" $limit $worst]
    if {$worst > $limit} {
        set failed 1
    }
}
lappend lines [format "run in %d s" [expr {[clock seconds] - $started}]]
finish $failed
