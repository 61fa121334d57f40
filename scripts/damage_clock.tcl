# ==============================================================================
# damage_clock.tcl : delay u_pipe3's clock in a copy of the top netlist
# ==============================================================================

lassign $argv input output
set stages 8

set handle [open $input]
set text [read $handle]
close $handle

# u_pipe3's clock pin goes through a chain of hold buffers
set pattern {(qm_pipe\s+u_pipe3\s*\(\s*\.clk\()\s*([^)\s]+)\s*(\))}
if {![regexp $pattern $text -> head clock_net tail]} {
    puts stderr "damage_clock: no clk connection of u_pipe3 in $input"
    exit 1
}
regsub $pattern $text "\\1damaged_clk_$stages\\3" text

set chain {}
set from $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    append chain " wire damaged_clk_$stage;\n"
    append chain " HB4xp67_ASAP7_75t_R damaged_delay_$stage (.A($from ), .Y(damaged_clk_$stage));\n"
    set from damaged_clk_$stage
}

set end [string last "endmodule" $text]
if {$end < 0} {
    puts stderr "damage_clock: no endmodule in $input"
    exit 1
}
set text "[string range $text 0 [expr {$end - 1}]]$chain[string range $text $end end]"

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "damage_clock: u_pipe3/clk behind $stages delay cells from $clock_net, written to $output"
