# ==============================================================================
# flat_design.tcl : both levels linked flat in one sta session
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set started  [clock seconds]

# A missing input ends the session with a failed report
proc require_file {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        set name [expr {[info exists ::env($variable)] ? $::env($variable) : "(not set)"}]
        fail_early "$variable: cannot read $name"
    }
    return $::env($variable)
}

proc fail_early {reason} {
    set text "$::check_name: $reason\nFAIL $::check_name\n"
    puts -nonewline $text
    if {[info exists ::env(CHECK_REPORT)]} {
        file mkdir [file dirname $::env(CHECK_REPORT)]
        set handle [open $::env(CHECK_REPORT) w]
        puts -nonewline $handle $text
        close $handle
    }
    exit 1
}

if {$corner ni {SS TT FF}} {
    fail_early "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail_early "unknown mode $mode"
}

set top_netlist  [require_file CHECK_TOP_NETLIST]
set top_spef     [require_file CHECK_TOP_SPEF]
set pipe_netlist [require_file CHECK_PIPE_NETLIST]
set pipe_spef    [require_file CHECK_PIPE_SPEF]

# ==============================================================================
# Libraries of one corner
# ==============================================================================

# Output-pin timing groups in the kit's libraries, harmless and thousands of them
suppress_msg 1212
# The routed repair slows hold paths with SRAM-flavour cells
foreach vt {RVT LVT SLVT SRAM} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

# The SRAMs have a typical view alone, which serves every corner
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ==============================================================================
# Netlists and parasitics
# ==============================================================================

# The partition's netlist defines qm_pipe, so the four copies link as
# hierarchy and no abstract stands in for them.
read_verilog $pipe_netlist
read_verilog $top_netlist

# The capture also catches an error of the link, which the partition test
# below then reports.
set link_result [with_output_to_variable link_log {link_design qm_top}]

# Fill, decap and taps have no timing view and become black boxes. Any other
# master missing from the libraries would silently cut paths.
set missing {}
foreach {-> master} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    fail_early "no timing view of [lsort -unique $missing]"
}

set partitions {}
if {[catch {get_cells -quiet u_pipe*} instances] || ![llength $instances]} {
    fail_early "qm_top did not link with four partitions: $link_result"
}
foreach inst $instances {
    if {[get_property $inst ref_name] ne "qm_pipe"} {
        fail_early "[get_full_name $inst] is a [get_property $inst ref_name], not the partition's netlist"
    }
    lappend partitions [get_full_name $inst]
}
set partitions [lsort $partitions]
if {$partitions ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3}} {
    fail_early "partition instances are '$partitions', not u_pipe0 to u_pipe3"
}

read_spef $top_spef
foreach inst $partitions {
    read_spef -path $inst $pipe_spef
}

# ==============================================================================
# Constraints
# ==============================================================================

set ::clock_tree_built 1
set ::env(QM_MODE) $mode
read_sdc constraints/qm_top.sdc

# The top's constraints derate only its register files. The partitions'
# SRAMs take the same 10% as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set loaded [expr {[clock seconds] - $started}]
