.. ===========================================================================
.. pipe_15_mended_rtl.rst : the partition laid out on the mended RTL
.. ===========================================================================

=================================================
Run pipe 15: the partition on the mended RTL
=================================================

The partition was taken from the mended RTL (commit e66a733, design review
cases D1 and D3 in ``qm_event`` and ``qm_pipe_ring``) to GDS in
``build/qm_pipe`` at six threads, with the flow of commit 1ced688 up to the
routed repair, and then through a new stage of hold repair on the routed
database (``5_4_hold``, commit b3678c3) before fill and stream. The build
folder was empty at its start.

Stages
======

The flow's own figures, in ``func`` with its own parasitics (placement
before ``5_1_grt``, global route for ``5_1_grt``, extraction after the
route), read from the stage logs and ``make report-routed-pipe``:

==============  ========================  =========================  =========
Stage           Setup (SS)                Hold (FF)                  Time
==============  ========================  =========================  =========
``4_1_cts``     +3.8 ps                   +12.5 ps, 2,623 hold cells  1,522 s
``5_1_grt``     +10.0 ps after repair     +15.0 ps, 396 hold cells   787 s
``5_2_drt``     0 markers                                            4,980 s
``6_final``     +8.1 ps                   **-46.3 ps**, TNS -2,257   
==============  ========================  =========================  =========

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
changes' stage does. P15_ECO_RESULT

Sign-off
========

P15_SIGNOFF

Not checked
===========

The own floorplan and gate-level checks of the partition have not been run
on this build. P15_NOTCHECKED
