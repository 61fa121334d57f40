# ==============================================================================
# common.tcl : libraries, database and constraints of a stage
# ==============================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set stage    $::env(QM_STAGE)
set build    $::env(PIPE)
set started  [clock seconds]

# ==============================================================================
# Libraries
# ==============================================================================

source [file dirname [info script]]/libraries.tcl

proc read_libraries {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    foreach macro $::env(QM_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_timing_libraries
}

# RVT is the synthesis flavour; LVT serves timing repair alone. With more
# than one corner (SS, FF) each gets its own libraries; the SRAMs have one view.
proc read_timing_libraries {{corners SS}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_corner_libraries $corner $option {RVT LVT} $::env(QM_MACROS)
    }
}

# ==============================================================================
# Stage input and output
# ==============================================================================

# Messages of the shared scan and clock procs begin with this
set log_prefix qm

proc read_constraints {} {
    global platform
    read_sdc $::env(QM_ROOT)/constraints/qm_pipe.sdc
    puts "qm: constraints read"
    source $platform/setRC.tcl
    # The platform's clock estimate is for M2 to M3; the tree is built on M5
    set_wire_rc -clock -layer M5
    set_dont_use $::env(QM_DONT_USE)
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
}

proc open_stage {{corners SS}} {
    read_db $::env(QM_INPUT)
    read_timing_libraries $corners
    read_constraints
    set_layers
}

# Setup is repaired in the functional mode. In the flow's mode scan_en reaches
# the clock gates and scan pins at the functional period, which no mode does,
# and those paths hold up the repair of real ones. Hold is repaired with
# scan_en free.
proc repair_by_mode {} {
    repair_design -slew_margin 20 -cap_margin 20

    set ::QM_MODE func
    read_constraints
    repair_timing -setup -setup_margin 10 -repair_tns 100

    unset_case_analysis [get_ports scan_en]
    unset ::QM_MODE
    read_constraints
    repair_timing -hold -hold_margin 15 -max_buffer_percent 30
}

proc save_stage {} {
    global build stage started
    write_db $build/$stage.odb
    puts [format "qm: stage %s written in %d s" $stage [expr {[clock seconds] - $started}]]
}

# Snap a length in um to a pitch in um, counted from an origin in um
proc snap {value pitch {origin 0}} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc current_block {} {
    return [[[ord::get_db] getChip] getBlock]
}

# ==============================================================================
# Netlist queries
# ==============================================================================

source [file dirname [info script]]/netlist.tcl
