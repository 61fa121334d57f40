# ============================================================================
# top_pipe_abstract.tcl : provisional qm_pipe abstract from its RTL ports
# ============================================================================

yosys -import

set rtl_files    $::env(RTL_FILES)
set cell_libs    $::env(CELL_LIBS)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# ----------------------------------------------------------------------------
# Ports of the partition
# ----------------------------------------------------------------------------

# Kit cells and macros that the RTL instantiates, as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top qm_pipe --blackboxed-module qm_pipe {*}$rtl_files
set port_text [tee -q -s result.string portlist qm_pipe]

set ports {}
foreach line [split $port_text "\n"] {
    if {![regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$} [string trim $line] -> direction msb lsb name]} {
        continue
    }
    dict set ports $name [list $direction $msb $lsb]
}
if {[dict size $ports] < 20} {
    error "qm_pipe: only [dict size $ports] ports read from the RTL"
}

# ----------------------------------------------------------------------------
# Outline and edges
# ----------------------------------------------------------------------------

# About 120 x 144 um, on the site width and row height
set width  120.096
set height 144.180

# Pins sit on M5 tracks on the north and south edges and on M4 tracks on the
# west and east edges, in the order listed, spread over the span given.
set edge_plan {
    south {2.0   57.0}  {desc_valid desc_data desc_ready}
    south {60.0  60.0}  {clk}
    south {63.0  118.0} {enq_valid enq_data deq_valid deq_data head_valid head_data head_ready}
    north {4.0   56.0}  {rst_n ring_rst_n ring_clk scan_en scan_in scan_out}
    north {64.0  116.0} {grant_valid grant_slice result_valid result_data event_valid event_data}
    west  {20.0  124.0} {ring_in_valid ring_in_data ring_in_ready}
    east  {20.0  124.0} {ring_out_valid ring_out_data ring_out_ready}
}

set track_offset 0.012
set track_pitch  0.048
set pin_depth    0.288
set pin_half     0.012

proc bit_names {ports name} {
    lassign [dict get $ports $name] direction msb lsb
    if {$msb == 0 && $lsb == 0} {
        return [list $name]
    }
    set names {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc snap_to_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

set placed {}
set pin_shapes {}
foreach {side span groups} $edge_plan {
    set bits {}
    foreach name $groups {
        if {![dict exists $ports $name]} {
            error "qm_pipe: port $name of the edge plan is not in the RTL"
        }
        lappend placed $name
        lappend bits {*}[bit_names $ports $name]
    }
    lassign $span first last
    set count [llength $bits]
    set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < $track_pitch} {
        error "qm_pipe: $count pins do not fit on the $side edge between $first and $last"
    }
    set index 0
    foreach bit $bits {
        set centre [snap_to_track [expr {$first + $index * $step}] $track_offset $track_pitch]
        set x0 [expr {$centre - $pin_half}]
        set x1 [expr {$centre + $pin_half}]
        switch $side {
            south { set shape [list M5 $x0 0.0 $x1 $pin_depth] }
            north { set shape [list M5 $x0 [expr {$height - $pin_depth}] $x1 $height] }
            west  { set shape [list M4 0.0 $x0 $pin_depth $x1] }
            east  { set shape [list M4 [expr {$width - $pin_depth}] $x0 $width $x1] }
        }
        dict set pin_shapes $bit $shape
        incr index
    }
}

foreach name [dict keys $ports] {
    if {$name ni $placed} {
        error "qm_pipe: port $name has no edge in the plan"
    }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc direction_word {direction} {
    return [string toupper $direction]
}

set lef [open $abstract_dir/qm_pipe.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO qm_pipe"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN qm_pipe 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

dict for {name info} $ports {
    lassign $info direction
    foreach bit [bit_names $ports $name] {
        lassign [dict get $pin_shapes $bit] layer x0 y0 x1 y1
        puts $lef "  PIN $bit"
        puts $lef "    DIRECTION [direction_word $direction] ;"
        puts $lef "    USE [expr {$name in {clk ring_clk} ? "CLOCK" : "SIGNAL"}] ;"
        puts $lef "    PORT"
        puts $lef "      LAYER $layer ;"
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
        puts $lef "    END"
        puts $lef "  END $bit"
    }
}

# Supply mesh on M8 and M9 as in the partition's grid, VSS first, to be met
# by the top's mesh
set strap_width 1.6
set strap_pitch_m8 10.8
set strap_pitch_m9 11.34
set strap_start 2.16
foreach {net use offset} {VSS GROUND 2.36 VDD POWER 5.96} {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M8 ;"
    for {set y $offset} {$y + $strap_width < $height - $strap_start} {set y [expr {$y + $strap_pitch_m8}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $strap_start $y [expr {$width - $strap_start}] [expr {$y + $strap_width}]]
    }
    puts $lef "      LAYER M9 ;"
    for {set x $offset} {$x + $strap_width < $width - $strap_start} {set x [expr {$x + $strap_pitch_m9}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x $strap_start [expr {$x + $strap_width}] [expr {$height - $strap_start}]]
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# M1 to M6 are the partition's own, clear of the edge pins on M4 and M5
set keep_out 0.432
puts $lef "  OBS"
foreach layer {M1 M2 M3 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M4 ;"
puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $keep_out [expr {$width - $keep_out}] $height]
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $keep_out $width [expr {$height - $keep_out}]]
puts $lef "  END"
puts $lef "END qm_pipe"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty at each corner
# ----------------------------------------------------------------------------

# Every partition port is registered at the pin. The slow figures are those
# of a scan flop with a pin buffer at SS, with ideal clocks inside the
# partition.
set input_cap    0.6
set clock_cap    2.0
set slow_setup   {60 70 70 80}
set hold_time    {10 5 15 10}
set slow_output  {110 150 115 155}
set slow_slew    {20 70 22 72}

proc scale_values {values scale} {
    set scaled {}
    foreach value $values {
        lappend scaled [format %.1f [expr {$value * $scale}]]
    }
    return $scaled
}

set ring_ports {ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready ring_rst_n}

proc related_clock {name bit} {
    global ring_ports
    if {$name in $ring_ports} {
        return ring_clk
    }
    if {$name in {scan_in scan_out} && [string match {*\[7\]} $bit]} {
        return ring_clk
    }
    return clk
}

proc table_values {values} {
    return [format {values ("%s, %s", "%s, %s") ;} {*}$values]
}

proc write_arcs {lib name bit direction} {
    global setup_time hold_time output_delay output_slew
    set clock [related_clock $name $bit]
    if {$direction eq "input"} {
        foreach {kind values} [list setup_rising $setup_time hold_rising $hold_time] {
            puts $lib "      timing () {"
            puts $lib "        related_pin : \"$clock\" ;"
            puts $lib "        timing_type : $kind ;"
            puts $lib "        rise_constraint (check_template) { [table_values $values] }"
            puts $lib "        fall_constraint (check_template) { [table_values $values] }"
            puts $lib "      }"
        }
    } else {
        puts $lib "      timing () {"
        puts $lib "        related_pin : \"$clock\" ;"
        puts $lib "        timing_type : rising_edge ;"
        puts $lib "        cell_rise (delay_template) { [table_values $output_delay] }"
        puts $lib "        cell_fall (delay_template) { [table_values $output_delay] }"
        puts $lib "        rise_transition (delay_template) { [table_values $output_slew] }"
        puts $lib "        fall_transition (delay_template) { [table_values $output_slew] }"
        puts $lib "      }"
    }
}

# The typical and fast views scale the slow one's delays by the library's
# ratio for a flop's clock-to-output (DFFHQNx1 RVT).
foreach {corner scale temperature voltage condition} {
    ss 1.00 100  0.63 PVT_0P63V_100C
    tt 0.68 0    0.70 PVT_0P70V_0C
    ff 0.49 25   0.77 PVT_0P77V_25C
} {
    set setup_time   [scale_values $slow_setup   $scale]
    set output_delay [scale_values $slow_output  $scale]
    set output_slew  [scale_values $slow_slew    $scale]

    set lib [open $abstract_dir/qm_pipe_$corner.lib w]
    puts $lib "library (qm_pipe_$corner) {"
    puts $lib "  delay_model : table_lookup ;"
    puts $lib "  time_unit : \"1ps\" ;"
    puts $lib "  voltage_unit : \"1V\" ;"
    puts $lib "  current_unit : \"1mA\" ;"
    puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
    puts $lib "  leakage_power_unit : \"1nW\" ;"
    puts $lib "  capacitive_load_unit (1, ff) ;"
    puts $lib "  nom_process : 1 ;"
    puts $lib "  nom_temperature : $temperature ;"
    puts $lib "  nom_voltage : $voltage ;"
    puts $lib "  operating_conditions ($condition) {"
    puts $lib "    process : 1 ;"
    puts $lib "    temperature : $temperature ;"
    puts $lib "    voltage : $voltage ;"
    puts $lib "  }"
    puts $lib "  default_operating_conditions : $condition ;"
    foreach {key value} {
        input_threshold_pct_rise 50 input_threshold_pct_fall 50
        output_threshold_pct_rise 50 output_threshold_pct_fall 50
        slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
        slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90
    } {
        puts $lib "  $key : $value ;"
    }
    puts $lib "  lu_table_template (delay_template) {"
    puts $lib "    variable_1 : input_net_transition ;"
    puts $lib "    variable_2 : total_output_net_capacitance ;"
    puts $lib "    index_1 (\"10, 100\") ;"
    puts $lib "    index_2 (\"1, 32\") ;"
    puts $lib "  }"
    puts $lib "  lu_table_template (check_template) {"
    puts $lib "    variable_1 : related_pin_transition ;"
    puts $lib "    variable_2 : constrained_pin_transition ;"
    puts $lib "    index_1 (\"10, 100\") ;"
    puts $lib "    index_2 (\"10, 100\") ;"
    puts $lib "  }"

    set widths {}
    dict for {name info} $ports {
        lassign $info direction msb lsb
        if {$msb > 0 && [expr {$msb + 1}] ni $widths} {
            lappend widths [expr {$msb + 1}]
        }
    }
    foreach bus_width [lsort -integer $widths] {
        puts $lib "  type (bus_$bus_width) {"
        puts $lib "    base_type : array ;"
        puts $lib "    data_type : bit ;"
        puts $lib "    bit_width : $bus_width ;"
        puts $lib "    bit_from : [expr {$bus_width - 1}] ;"
        puts $lib "    bit_to : 0 ;"
        puts $lib "    downto : true ;"
        puts $lib "  }"
    }

    puts $lib "  cell (qm_pipe) {"
    puts $lib "    area : [format %.1f [expr {$width * $height}]] ;"
    puts $lib "    interface_timing : true ;"
    puts $lib "    dont_use : true ;"
    puts $lib "    dont_touch : true ;"
    dict for {name info} $ports {
        lassign $info direction msb lsb
        if {$name in {clk ring_clk}} {
            puts $lib "    pin ($name) {"
            puts $lib "      direction : input ;"
            puts $lib "      clock : true ;"
            puts $lib "      capacitance : $clock_cap ;"
            puts $lib "    }"
            continue
        }
        set load [expr {$direction eq "input" ? "      capacitance : $input_cap ;" : ""}]
        if {$msb == 0 && $lsb == 0} {
            puts $lib "    pin ($name) {"
            puts $lib "      direction : $direction ;"
            if {$load ne ""} { puts $lib $load }
            write_arcs $lib $name $name $direction
            puts $lib "    }"
            continue
        }
        puts $lib "    bus ($name) {"
        puts $lib "      bus_type : bus_[expr {$msb + 1}] ;"
        puts $lib "      direction : $direction ;"
        if {$load ne ""} { puts $lib $load }
        foreach bit [bit_names $ports $name] {
            regexp {\[(\d+)\]} $bit -> index
            puts $lib "      pin ($name\[$index\]) {"
            write_arcs $lib $name $bit $direction
            puts $lib "      }"
        }
        puts $lib "    }"
    }
    puts $lib "  }"
    puts $lib "}"
    close $lib
}

puts "qm_pipe abstract: [dict size $ports] ports, $width x $height um, in $abstract_dir"
