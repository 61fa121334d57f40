# ==============================================================================
# vt_swap.tcl : Vt swaps on a routed database
# ==============================================================================

# Cells of one function share their outline and pins across flavours, so a
# swap leaves every wire in place. Each pass moves the cells of the failing
# setup paths one step along the flavour list, fastest last.
proc swap_setup_paths {prefix scene flavours} {
    set block [current_block]
    set db    [ord::get_db]
    set swapped 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set paths [find_timing_paths -path_delay max -scenes $scene -slack_max -0.0 \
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
                if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
                    continue
                }
                set step [lsearch -exact $flavours $flavour]
                if {$step < 0 || $step == [llength $flavours] - 1} {
                    continue
                }
                set twin [$db findMaster ${base}_ASAP7_75t_[lindex $flavours [expr {$step + 1}]]]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    incr count
                }
            }
        }
        puts "$prefix: pass $pass, [llength $paths] failing endpoints, $count cells swapped to a faster flavour"
        incr swapped $count
        if {$count == 0} {
            break
        }
    }
    puts "$prefix: $swapped setup swaps"
    return $swapped
}

# A hold miss that starts at a port takes the slowest flavour (SRAM Vt) on
# the first cell after the port, which is the port buffer
proc swap_hold_paths {prefix scene} {
    set block [current_block]
    set db    [ord::get_db]
    set slowed 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set paths [find_timing_paths -path_delay min -scenes $scene -slack_max -0.0 \
                       -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin_name [get_full_name [get_property $point pin]]
                set inst [$block findInst [file dirname $pin_name]]
                if {$inst eq "NULL"} {
                    continue
                }
                if {[regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base] && ![is_flop $inst]} {
                    set twin [$db findMaster ${base}_ASAP7_75t_SRAM]
                    if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
                        $inst swapMaster $twin
                        incr count
                    }
                }
                break
            }
        }
        puts "$prefix: pass $pass, [llength $paths] hold misses, $count cells swapped to SRAM Vt"
        incr slowed $count
        if {$count == 0} {
            break
        }
    }
    puts "$prefix: $slowed cells swapped to SRAM Vt"
    return $slowed
}

proc read_sram_vt_libraries {platform corners} {
    read_lef $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
    foreach corner $corners {
        foreach group [list AO_SRAM_${corner}_nldm_211120.lib.gz INVBUF_SRAM_${corner}_nldm_220122.lib.gz \
                           OA_SRAM_${corner}_nldm_211120.lib.gz SEQ_SRAM_${corner}_nldm_220123.lib \
                           SIMPLE_SRAM_${corner}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
}
