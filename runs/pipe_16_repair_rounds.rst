.. ===========================================================================
.. pipe_16_repair_rounds.rst : repair rounds on the global route, and mesh trials
.. ===========================================================================

==================================================================
Run pipe 16: repair rounds on the global route, and mesh trials
==================================================================

Run pipe 16 took the partition of run pipe 15 again from its tree stage
(``4_1_cts``, kept from run pipe 15) with the global-route stage of commit
8a8ea22 before its mesh change: the repair is made again on each new
incremental route until hold and slew are met. The mesh trials below were
made beside it on run pipe 15's routed database. Six threads, in
``build/qm_pipe``.

Cause in run pipe 15
====================

Run pipe 15 ended with hold at -46.3 ps at FF and 30 pins over the slew
limit, although its global-route stage had reported hold met after its
repair. The stage's own log showed why::

    [INFO RSZ-0032] Inserted 396 hold buffers.
    ...
    worst slack min -66.49

The repair ran on the first global route, and the incremental route after
it gave new wires to nets near the new cells. The guides of
``clknet_0_u_config/gen_short[16].entry_clk`` in the stage's database run
from the branch buffer at (35.4, 75.6) north to y = 102, east over the way
macro ``u_way3`` to x = 79, south to y = 55 and west again to the buffer at
(27.2, 55.1), about 166 um for a span of 28 um. The buffers and their
registers had not moved since the tree stage. The extracted net has
4.2 kOhm and 21.5 fF of wire, and the branch took 87.3 ps at FF against
25.1 ps at the tree stage. The slew misses of the locator match were nets
of fanout 11 to 35 (``u_loc_match/net7550`` 0.475 ns) whose new routes no
repair had seen either.

Repair rounds
=============

``global_route.tcl`` now repeats the repair (``repair_by_mode``, detailed
placement, incremental route, estimate) up to three times, until hold in
the flow's mode and the slew count are met::

    qm: repair round 1 on the global route: hold -66.5 ps, 33 pins over the slew limit
    qm: repair round 2 on the global route: hold -42.3 ps, 0 pins over the slew limit
    qm: repair round 3 on the global route: hold 14.4 ps, 0 pins over the slew limit
    qm: stage 5_1_grt written in 1015 s

The rounds added 396, 67 and 189 hold buffers. The route ended at 0
markers in 4,516 s (run pipe 17's stages beside it), and the routed repair
read hold +7.64 ps in the flow's mode.

``signoff run signoff/qm_pipe.toml --only slack,electrical,clocks`` on the
final database::

    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 322 s
    figures: period_ns=1.1764 setup_slack_ns=0.004758 hold_slack_ns=0.006678

=========================  ===================  ==================
Figure                     Run pipe 16          Run pipe 15
=========================  ===================  ==================
Setup, SS                  +4.8 ps              +8.1 ps
Hold, FF                   +6.7 ps              -46.3 ps
Worst slew, SS             0.291 ns             0.475 ns
Clock skew                 87.7 ps              90.8 ps
Port skew (clk, SS)        26.7 ps              28.1 ps
=========================  ===================  ==================

Run pipe 16 has the mesh of run pipe 15, whose drop at the bump feed is
over the partition's share, so it is not the partition of the build; the
rest of sign-off was not run on it.

Mesh trials
===========

A scratch session read run pipe 15's final database, removed the supply
wires and pins of both nets, and made the grid again with the grid stage's
commands and the pitches below; nothing below M7 changed except, in the
last two trials, the M5 and M6 straps over the SRAMs. The feed points for
each trial are those that the top's bump rule (``top_bumps.tcl``) gives
for its M9: the same 45.36 um array of 16 um pads, on the straps of each
net under each pad, three points along each. Each trial was judged with
``signoff run --only ir`` of a copy of the partition's configuration that
names the trial's database and points.

=====  =========  ==========  ===========  ==========  ==========  ========  ========
Trial  M7         M8          M9           SRAM M7     SRAM M5/M6  VDD       VSS
=====  =========  ==========  ===========  ==========  ==========  ========  ========
base   5.4        1.6 / 10.8  1.6 / 11.34  4.32        2.7         4.68%     3.69%
dense  5.4        1.7 / 5.4   1.8 / 5.67   4.32        2.7         2.16%     2.02%
d2     5.4        1.7 / 5.4   1.8 / 5.67   2.16        2.7         2.06%     1.94%
d5     3.6        1.7 / 5.4   1.8 / 5.67   2.16        2.7         1.99%     1.90%
d3     2.7        1.7 / 5.4   1.8 / 5.67   2.16        2.7         1.96%     1.81%
d6     2.7        1.7 / 5.4   1.8 / 5.67   2.16        1.35        1.79%     1.64%
=====  =========  ==========  ===========  ==========  ==========  ========  ========

Pitches in um; M8 and M9 as width / pitch. The base row is run pipe 15's
sign-off. The layers' maximum width is 2.0 um, and straps of 1.0 um and
more keep 1.0 um apart, so the M8 and M9 pairs of the trials are as dense
as those layers allow. In every trial the worst point was the centre of
the queue-state file ``u_qs_enq_a`` (VDD) or ``u_qs_enq_b`` (VSS) on the
east edge, where each SRAM draws its current at one point; the cells
around it read 2 to 3 mV less. The mesh of trial d6 went into the grid
stage (commit 8a8ea22) and is built in run pipe 17. The M7 pairs then take
1.59 um of every 2.7 um, and the top's routes over the partition keep the
M7 tracks between them.

Not checked
===========

The trials' grids were not checked for drc or routing; run pipe 17 builds
the same grid in the grid stage and is signed off whole.
