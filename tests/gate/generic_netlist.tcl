# ==============================================================================
# generic_netlist.tcl : one level's RTL to a generic gate netlist
# ==============================================================================

yosys -import

set rtl_dir   $::env(GENERIC_RTL)
set design    $::env(GENERIC_DESIGN)
set top       $::env(GENERIC_TOP)
set models    $::env(GENERIC_MODELS)
set netlist   $::env(GENERIC_NETLIST)
set partition [expr {[info exists ::env(GENERIC_BLACKBOX)] ? $::env(GENERIC_BLACKBOX) : ""}]
set opened    [expr {[info exists ::env(GENERIC_OPEN)] ? $::env(GENERIC_OPEN) : ""}]

# ==============================================================================
# Sources
# ==============================================================================

# The design's own file list, each file taken from the RTL folder given
set handle [open $design]
set text [read $handle]
close $handle
if {![regexp {"files":\s*\[([^\]]*)\]} $text -> listed]} {
    error "$design: no file list"
}
set rtl_files {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $listed] {
    set path [file join $rtl_dir [file tail $name]]
    if {![file readable $path]} {
        error "$path missing"
    }
    lappend rtl_files $path
}

# Macros and the clock gate cell stay instances, simulated by their models
foreach path $models {
    read_verilog -sv -lib $path
}

set options [list -D SYNTHESIS --ignore-assertions --top $top]
if {$partition ne ""} {
    lappend options --blackboxed-module $partition
}
read_slang {*}$options {*}$rtl_files

# ==============================================================================
# Synthesis
# ==============================================================================

hierarchy -check -top $top
synth -top $top -flatten -nofsm

# Enables and synchronous resets become multiplexers ahead of plain flops, as
# in the kit's cells. A flop that kept its enable would hold its value when
# the enable is unknown and hide the unknown from the simulation.
dffunmap
opt_clean -purge

# The partition's instances carry its parameters at their defaults, which
# its own netlist no longer declares
if {$partition ne ""} {
    set cells [tee -q -s result.string dump t:$partition]
    set names {}
    foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$partition
    }
}

# ==============================================================================
# Damage
# ==============================================================================

# Each register named loses its D, reset included, so it holds the unknown
# it starts with
set count 0
foreach register $opened {
    set found [tee -q -s result.string select -list $top/w:$register %ci1:+\[Q\] $top/t:\$_DFF_* %i]
    set flops [lsearch -all -inline -glob [split $found \n] "$top/*"]
    if {[llength $flops] == 0} {
        error "no register $register to damage"
    }
    foreach flop $flops {
        set cell [string range $flop [string length $top/] end]
        set wire gate_damage_open_[incr count]
        add -wire $wire 1 $top
        connect -port $cell D $wire $top
        puts "damage: D of $cell, which holds $register, left open"
    }
}

stat

write_verilog -noattr $netlist
