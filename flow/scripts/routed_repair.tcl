# ==============================================================================
# routed_repair.tcl : last setup repair on routed wires by Vt swaps
# ==============================================================================

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage {SS FF}

set block   [current_block]
set reports $build/reports
file mkdir $reports

if {[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
}

# ==============================================================================
# Parasitics of the routed wires
# ==============================================================================

# Extracted in a session of its own, which keeps the router's patches here
set spef [file rootname $::env(QM_INPUT)].spef
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}

set ::QM_MODE func
read_constraints
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Vt swaps
# ==============================================================================

# An RVT and an LVT cell of one function share their outline and pins, so a
# swap leaves every wire in place. Detailed routing again on this database
# kept the old wires as obstructions and broke down (500,000 markers), and
# the resizer's own Vt move crashes with extracted parasitics loaded, so the
# cells on each failing path are swapped here.
set db [ord::get_db]
set swapped 0
for {set pass 0} {$pass < 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes SS -slack_max -0.0 \
                   -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        break
    }
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set inst [$block findInst [file dirname $pin_name]]
            if {$inst eq "NULL"} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
                continue
            }
            set twin [$db findMaster ${base}_ASAP7_75t_L]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr count
            }
        }
    }
    puts "qm: pass $pass, [llength $paths] failing endpoints, $count cells swapped to LVT"
    incr swapped $count
    if {$count == 0} {
        break
    }
}
puts "qm: $swapped cells swapped to LVT"

# Hold misses on port paths take the kit's slowest flavour (SRAM Vt) on the
# first cell after the port, which is the port buffer. Hold is judged with
# scan_en free, so that shift paths count too.
read_lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
foreach corner {SS FF} {
    foreach group [list AO_SRAM_${corner}_nldm_211120.lib.gz INVBUF_SRAM_${corner}_nldm_220122.lib.gz \
                       OA_SRAM_${corner}_nldm_211120.lib.gz SEQ_SRAM_${corner}_nldm_220123.lib \
                       SIMPLE_SRAM_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
unset_case_analysis [get_ports scan_en]
unset ::QM_MODE
read_constraints
set worst_setup [worst_slack -max]

set slowed 0
for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes FF -slack_max -0.0 \
                   -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            set inst [$block findInst [file dirname $pin_name]]
            if {$inst eq "NULL"} {
                continue
            }
            if {[regexp {^(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base] && ![is_flop $inst]} {
                set twin [$db findMaster ${base}_ASAP7_75t_SRAM]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    incr count
                }
            }
            break
        }
    }
    puts "qm: pass $pass, [llength $paths] hold misses, $count cells swapped to SRAM Vt"
    incr slowed $count
    if {$count == 0} {
        break
    }
}
puts "qm: $slowed cells swapped to SRAM Vt"
if {$slowed > 0 && [worst_slack -max] < min($worst_setup, 0.0)} {
    error "qm: the hold swaps cost setup"
}

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
