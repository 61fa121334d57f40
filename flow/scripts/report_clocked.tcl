# ==============================================================================
# report_clocked.tcl : timing, clocks and Vt mix after the clock tree
# ==============================================================================

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage {SS FF}

# Hold repair on routed wires may leave cells in the SRAM flavour
foreach corner {SS FF} {
    foreach group [list AO_SRAM_${corner}_nldm_211120.lib.gz INVBUF_SRAM_${corner}_nldm_220122.lib.gz \
                       OA_SRAM_${corner}_nldm_211120.lib.gz SEQ_SRAM_${corner}_nldm_220123.lib \
                       SIMPLE_SRAM_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

set block   [current_block]
set reports $build/reports
file mkdir $reports

# ==============================================================================
# Parasitics
# ==============================================================================

# placement, global (the stage's guides) or extracted
set parasitics $::env(QM_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
    estimate_parasitics -global_routing
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/$stage.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $reports/$stage.spef
    }
}

# Port budgets count from the mean clock arrival, which needs the parasitics
read_constraints

# ==============================================================================
# Timing
# ==============================================================================

proc worst {corner min_max} {
    set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

proc total_negative {corner min_max} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

puts [format "qm: %s setup SS WNS %.1f ps, TNS %.1f ps; hold FF WNS %.1f ps, TNS %.1f ps (mode %s, %s)" \
    $stage [worst SS max] [total_negative SS max] [worst FF min] [total_negative FF min] $qm_mode $parasitics]
puts [format "qm: %s setup FF WNS %.1f ps; hold SS WNS %.1f ps" $stage [worst FF max] [worst SS min]]

report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/$stage.hold.rpt

# ==============================================================================
# Clock insertion and skew
# ==============================================================================

# Clock pin arrivals at SS, from the clk port to each core-clock flop
foreach root {clk ring_clk} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [clock_root $inst] ne $root} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "qm: %s %s %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps (SS)" \
        $stage $root $count [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                puts [format "qm: %s %s/%s insertion %.1f ps (SS)" $stage [$inst getName] \
                    [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]]
            }
        }
    }
}

# ==============================================================================
# Vt mix
# ==============================================================================

array set flavour {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr flavour($vt)
        incr cells
    }
}
puts [format "qm: %s %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $stage $cells \
    [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(L) / $cells}] \
    [expr {100.0 * $flavour(SL) / $cells}]]
puts [format "qm: report written in %d s" [expr {[clock seconds] - $started}]]
