.. ===========================================================================
.. pipe_14_taller_core.rst : trial of a taller partition core
.. ===========================================================================

==========================================================================
Run pipe 14: a taller partition core for utilization; stopped at GRT
==========================================================================

Why
===

The specification counts the partition's utilization as standard cells and
macros over the core on the final database, 46% within two points. The
floorplan sizes the core at 46% of the synthesized area (cells, the scan
flops' growth, macros and taps: 8,284.0 um2 over a core of
122.688 x 146.880 um), and the flow then adds repair buffers and sizing,
the clock tree, hold cells, spares and ties: run pipe 13 ends at
8,790.1 um2, 6.1% more, which is 48.8% of the core (own floorplan check
FAIL). Sizing the core for all of that growth gives a die of about
20,330 um2, over the outline goal of 19,760 um2; the goal leaves room for
3% of it.

Change tried
============

On the files of commit 9557666, the floorplan kept the core's width (the
top's supply pitch of 136.08 um rests on it) and took rows for a growth
factor ``QM_AREA_GROWTH`` of 1.03 on the floorplan's area::

    set height [snap [expr {$core_area * $::env(QM_AREA_GROWTH) / $width}] [expr {8 * $row_height}]]

    qm: core 122.688 x 151.200 um, utilization 44.7% at floorplan, growth 1.030 allowed

The die becomes 127.008 x 155.520 um (19,752 um2, under the goal), and the
final utilization was expected near 47.4%. The macro stage kept the way
stack where it was and moved the four queue-state files up by 4.32 um,
centred in the taller core. The flow ran at six threads through global
route beside the clean sign-off build; this change is not in the build.

Result at global route
======================

==============================  ====================  ====================
Figure (GRT)                    Pipe 13 outline       Taller core
==============================  ====================  ====================
Setup before repair (clk)       -28.5 ps              -243.2 ps
Setup after repair              +10.4 ps              -14.8 ps, 29 ends
Hold before repair, FF          -0.7 ps               -259.0 ps
Overflow                        0                     0
==============================  ====================  ====================

The hold miss is at the scan inputs of the configuration entries. Its
capture clock reaches ``u_config/gen_short[4].entry[11]`` through an
extra buffer that the clock tree stage adds for flops far from their
leaf, and that buffer's stage, from the leaf buffer's output through the
wire to it and the buffer itself, takes 233.3 ps at FF on global-route
parasitics::

    clkbuf_3_4__f_u_config/gen_short[4].entry_clk/Y   20.8  229.5
    clkbuf_far_8/Y (BUFx12f_ASAP7_75t_L)             233.3  462.8
    u_config/gen_short[4].entry[11]$_DFF_P_/CLK        1.9  464.7
    -259.0   slack (VIOLATED)

Seven flops of that entry hang on ``clkbuf_far_8``, all within 15 um of
it at (30.5, 38.3) um beside the way stack, so the delay lies in the wire
from the leaf buffer to it, which was not read further. The setup misses
are the WDRR pointer registers (``u_sched/u_wdrr/pointer[27]``), whose
queue-state files moved up with the taller core.

The run was stopped in the hold repair of global route (25.6 ns of hold to
repair) and not routed: with setup 14.8 ps short and a clock-tree defect
to repair, it was not near closing. A next attempt keeps the queue-state
files at their run pipe 13 rows, adds the rows where the configuration
entries and the WDRR logic do not depend on them, and bounds the far-flop
buffers' wire in the clock tree stage; the partition's utilization stays
an open own check until then.
