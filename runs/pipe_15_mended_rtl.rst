.. ===========================================================================
.. pipe_15_mended_rtl.rst : the partition laid out on the mended RTL
.. ===========================================================================

=================================================
Run pipe 15: the partition on the mended RTL
=================================================

The partition was taken from the mended RTL (commit e66a733, design review
cases D1 and D3 in ``qm_event`` and ``qm_pipe_ring``) to GDS in
``build/qm_pipe`` at six threads, with the flow of commit 1ced688 up to the
routed repair, fill and stream. A stage of hold repair on the routed
database (``5_4_hold``, commit b3678c3) was tried after the routed repair
and taken out of the build again (commit 61091c4). The build folder was
empty at its start.

Stages
======

The flow's own figures, in ``func`` with its own parasitics (placement
before ``5_1_grt``, global route for ``5_1_grt``, extraction after the
route), read from the stage logs and ``make report-routed-pipe``:

==============  ========================  ==========================  =========
Stage           Setup (SS)                Hold (FF)                   Time
==============  ========================  ==========================  =========
``4_1_cts``     +3.8 ps                   +12.5 ps, 2,623 hold cells  1,522 s
``5_1_grt``     +10.0 ps after repair     +15.0 ps, 396 hold cells    787 s
``5_2_drt``     0 markers                                             4,980 s
``6_final``     +8.1 ps                   **-46.3 ps**, TNS -2,257
==============  ========================  ==========================  =========

The route was slowed by the function checks and a scratch top build beside
it. After the route, 185 endpoints missed hold at FF, all scan inputs, the
worst in the entries of short entry 16::

    clkbuf_0_u_config/gen_short[16].entry_clk/Y (BUFx12f_ASAP7_75t_L)       15.8  115.3
    clkbuf_3_0_0_u_config/gen_short[16].entry_clk/Y (BUFx12f_ASAP7_75t_L)   87.3  202.6
    u_config/gen_short[16].entry[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)         8.4  211.1
    ...
                             -46.3   slack (VIOLATED)

The entry's gated branch drives eight buffers spread from y = 52 to
102 um, and its routed wire from the first buffer to the next took 70 ps
that no estimate before the route had shown, so the entry's registers are
clocked 78 ps after the entries that shift into them. The routed repair
stage swaps flavours only (49 cells to the SRAM flavour), which left 136
misses.

Hold repair on the routed database
==================================

``5_4_hold`` reads the extraction of the route, inserts hold buffers with
``scan_en`` free (margin 10 ps), legalizes them, routes the changed region
globally and frees and routes again every net whose pins changed or
moved::

    [INFO RSZ-0032] Inserted 439 hold buffers.
    qm: 0 cells held during legalization
    qm: 1056 nets routed again
    [ERROR DRT-1231] Pin u_config/gen_short\[4\].entry\[10\]$_DFF_P_/SE does not have access point
    qm: detailed route stopped (DRT-1231), all 35321 routed nets lose their wires

The first attempt held every unchanged cell, with the decap still in place,
and its legalization failed (DPL-0036); the stage now takes the decap out
first and places it again before the route, and lets the legalizer move
unchanged cells (total displacement 202.7 um, at most 1.4 um). The
incremental route stopped on a pin without access after two passes, and
the stage then routed every signal net again from its guides, as the late
changes' stage does. That route took 64 passes and 91 minutes and ended at
384 markers, all in the configuration entries' rows (x from 23 to 35 um),
where the new buffers and the moved cells stand::

    [INFO DRT-0199]   Number of violations = 384.
    qm: hold repair on the routed partition: 439 cells added, 249 moved, 0 resized, 1056 nets rerouted
    qm: stage 5_4_hold written in 5489 s

    275 Metal Spacing, 70 Short, 33 Lef58EolKeepOut, 5 Lef58SpacingEndOfLine, 1 Cut Short

The stage is kept outside the build (``make hold-eco-pipe``), and fill and
stream were made again from the routed repair's database.

Cause
=====

At the tree stage, timed on placement parasitics with the clock wires at
M5's resistance, the entry's branch buffer took 25.1 ps and the capture
clock reached ``gen_short[16].entry[35]`` at 151.2 ps (hold +19.9 ps). After
the route the same buffer stage took 87.3 ps and the clock arrived at
211.1 ps. The first buffer's net grew from 33.5 to 43.2 fF. The hold repairs
of the tree and global-route stages therefore never saw the miss. Timing
the tree's hold repair on wires that the router will give the clock nets,
or routing the clock nets ahead of the hold repair, is the next step; both
mean building the partition again from its tree stage.

Sign-off
========

``signoff run signoff/qm_pipe.toml -j 6`` on the final database and GDS
made from the routed repair's database (commit 61091c4; the partition's
configuration feeds it at the 16 um bumps every 45.36 um that lie over it)::

    FAIL  electrical   7 of 13 items passed, 136 s
            fail slew/func/SS: 30 pins over; worst u_loc_match/_12923_/A1 0.475 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed, 136 s
            fail hold/func/FF: -0.046265 ns (at least 0), u_config/gen_short[10].entry[40]$_DFF_P_/QN to u_config/gen_short[16].entry[35]$_DFF_P_/SI; 136 of 8676 endpoints miss, by 3.442 ns in all
    FAIL  ir           0 of 2 items passed, 1080 s
            fail drop/VSS: 3.6884 % (at most 2), 25.8 mV at u_sched/u_queue_state/u_qs_enq_b/u_macro (120.668, 86.88)
            fail drop/VDD: 4.6764 % (at most 2), 32.7 mV at u_sched/u_queue_state/u_qs_enq_a/u_macro (120.668, 51.504)
    FAIL  record       21 of 25 items passed, 0 s
    SIGNOFF FAIL qm_pipe (not signed off): 25 passed; failed: ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ==================  ==================
Figure                          Run pipe 15         Run pipe 13
==============================  ==================  ==================
Setup, SS                       +8.1 ps             +7.2 ps
Hold, FF                        -46.3 ps            +3.8 ps
Slew over 0.32 ns               30 pins             none
IR drop, VDD / VSS              4.68% / 3.69%       0.80% (all pins)
Utilization                     49.18%              48.78%
Clock skew / latency            90.8 / 256.8 ps     69.1 / 253.0 ps
Power (workload)                71.80 mW            71.66 mW
Cells after synthesis           30,043              29,343
==============================  ==================  ==================

Every other check passed, the bench, coverage, mutants, equivalence,
gate-level simulation, lvs, drc and routing among them. The record check
fails because the figures moved from those recorded for run pipe 13; the
run was not made with ``--record``, since it does not pass. The IR figure
is the first with the partition fed at the bumps over it: fed over all its
M9 pins, as in run pipe 13, the drop in its own mesh between the bumps was
left out. The worst point lies at the queue-state files on the east edge,
23 um from the nearest bump column.

Not checked
===========

The own floorplan and gate-level checks of the partition have not been run
on this build, nor have the partition's views or the top been built on
it. The electrical misses in the locator match were not traced to their
cause.
