.. ===========================================================================
.. top_11_rotation_signoff.rst : top rebuilt on the partition of pipe 13
.. ===========================================================================

===================================================================
Run top 11: top on the partition of run pipe 13; SIGNOFF FAIL (26)
===================================================================

The top was rebuilt from synthesis in an empty build folder at eight
threads, on the views of run pipe 13, from the top files of commit
f642d7a, which equal those of every later commit named here. One flow
change was made against run top 10: after routing, a clock leaf buffer
whose sinks see more than 66 ps of routed slew at SS takes the SLVT flavour
of its cell (``TOP_CLOCK_LEAF_SLEW``), as a third attempt at the clock
slew miss. The stages took 192 minutes, the detailed route 98 of them at
18.5 GB (held for 5 minutes while two partition routes finished).

The routed stage reported::

    qm_top: routed partition clock pins at 304.0, 303.6, 278.8, 272.8 ps, spread 31.2 ps
    qm_top: 5 clock buffers swapped; pins at 286.4, 286.1, 290.5, 290.5 ps (predicted 286.4, 286.0, 290.7, 290.5), spread 4.5 ps
    qm_top: clock leaf clkbuf_1_0__f_u_shaper\/u_buckets\/level_clock\[16\] BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, slew at SS 96.1 -> 93.5 ps
    qm_top: 3 of 501 clock leaves over 66.0 ps at SS swapped to SLVT; worst left over it 93.5 ps

``signoff run signoff/qm_top.toml --record -j 6`` at commit 41aa471 gave
(runs/top_11_signoff.txt)::

    SIGNOFF FAIL qm_top (not signed off): 26 passed; failed: slack; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
Figure                          Top 10 (pipe 12)    Top 11 (pipe 13)
==============================  ==================  ==================
Setup slack, SS func            +0.5 ps             +4.2 ps
Hold slack, FF                  +1.3 ps             -3.7 ps (16 ends)
Hold slack, TT                  +15.2 ps            +6.9 ps
Clock slew at TT (limit 60)     75.6 ps, 13 pins    90.2 ps, 20 pins
IR drop VDD / VSS (limit 1.0%)  2.15% / 1.38%       2.08% / 1.39%
Clock skew / latency            70.1 / 467 ps       69.0 / 448.7 ps
Power                           329.5 mW            332.5 mW
Die                             551.232 x 201.960   551.664 x 201.960
Cells of all levels             not kept            144,888
==============================  ==================  ==================

The die is 0.432 um wider because the partition is.

Hold at the partitions' inputs
==============================

Sixteen pipe inputs miss hold at FF by up to 3.7 ps, 15.9 ps in all::

    fail hold/func/FF: -0.003741 ns (at least 0), p0_desc_data[144] to u_pipe0/desc_data[144]; 16 of 12074 endpoints miss, by 0.01589 ns in all

Each path is the input port, its strip buffer and the partition pin. The
port's budget is referenced to a spine register that the clock reaches at
278.9 ps at FF, while the partition pin gets it at 205.2 ps, and the
partition's model asks for 87.2 ps of hold there. The routed stage had
already swapped those buffers to the SRAM flavour, the slowest, and its
second pass found nothing more to swap. A delay cell ahead of each pin, in
a scripted change on the routed top with an incremental route, is the fix;
it was not made in this run.

Clock slew, third attempt
=========================

The SLVT flavour moved the worst leaf from 96.1 to 93.5 ps at SS, so the
routed wire, not the driver, sets these leaves' slew, and sign-off read
90.2 ps at TT at 20 pins of the buckets' level 16 leaf. Three attempts have
now missed the limit (runs top 09, 10 and 11); the row stays in
``signoff/pending`` with the next step, splitting the long gated leaves
after routing.

IR
==

The IR drop is that of run top 10 within 0.07 points, on the same grid.

Own checks
==========

``make -k own-checks`` and the top's gate-level runs at commit 00f5b42 on
this layout and sign-off's parasitics of both levels:

=================================  ==========================================  =======
Check                              Figure                                      Verdict
=================================  ==========================================  =======
Flat timing, SS and FF, two modes  setup +4.2 ps; hold +3.8 ps (FF func)       PASS
Flat insertion / skew (SS)         561.5 ps / 101.9 ps (limits 595 / 100)      FAIL
SLVT share                         worst level 8.24%                           PASS
Utilization, channels, strip       partition 48.8% (46 +- 2); channels 9.072   FAIL
IR sum                             2.88% VDD, 2.15% VSS (limit 3.0%)           PASS
Scan shift and four-state, top     every chain shifts; no unknown output       PASS
=================================  ==========================================  =======

Flat hold passes where sign-off's hold misses, because the flat check
times the partitions' own flops, not the budget of their input pins. No
change was made to close the hold misses or the skew.

.. image:: qm_top_routed.png
