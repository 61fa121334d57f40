.. ===========================================================================
.. top_05_first_signoff.rst : the top routed to GDS and judged in full
.. ===========================================================================

==========================================================
Run top 05: the top to GDS and its first full sign-off
==========================================================

The top was built from synthesis to GDS on the views of run pipe 10
(abstract, Liberty at SS, TT and FF each written in a session of its own,
netlist, SPEF and SDC), with the flow of commit 216edf8 at eight threads.
Stage figures below are from the flow's logs: setup at SS in ``func``,
hold at FF, clock arrivals at SS. The run repeated run top 03 to the last
digit up to global route.

=============  =================================================================
Stage          Figures
=============  =================================================================
3_4_placed     setup repair from -716.8 ps (ideal clocks, 2,251 endpoints)
4_1_cts        partition clock pins 315.9 to 317.8 ps; flat insertion 481.3
               to 575.6 ps, skew 94.4 ps
4_2_repair     setup -160.8 ps, 14 minutes
4_3_hold       hold from -28.1 to +9.8 ps, 1,835 hold buffers
5_1_grt        overflow 0; partition clock pins 350.2 to 351.9 ps; flat
               insertion 515.6 to 640.2 ps, skew 124.6 ps
5_2_setup      setup on global-route parasitics from -289.8 to -86.7 ps, 690
               buffers, 31 minutes
5_3_hold       hold from -19.9 to +14.9 ps, 733 hold buffers; overflow 0
5_4_drt        52 violations after 20 passes (11,858 after the first), 109
               minutes
5_5_swap       setup from -134.2 to -130.2 ps on extracted parasitics (2,094
               cells to faster Vt), hold from -5.1 to -2.6 ps
=============  =================================================================

``signoff run signoff/qm_top.toml -j 8 --record`` on the final database
and GDS, with the configuration and bench of commit cd814b9, gave::

    SIGNOFF FAIL qm_top (not signed off): 19 passed; failed: equiv, rtl,
    crossings, routing, drc, lvs, slack, clocks, electrical, levels

The die is 550.800 x 201.960 um (111,240 um2) and the core 549.720 x
200.880 um (110,428 um2). The top holds 47,918 placed cells and 6,117 um2
of cell area, at 75.8% utilization of its rows outside the partitions. Its
static IR drop read 0.98% on VDD and 0.91% on VSS, but without the
partitions' current: the levels check found no verdict of the partition,
so the partitions drew none (run top 06 gives the drop with them).

Misses
======

The misses, their causes and the fixes found for them are listed below.

===========================  ==============================================================
Check (items)                Figure, cause and fix
===========================  ==============================================================
routing, drc, lvs            52 router violations, 28 deck markers (M5 spacing, bends and
                             widths) and 3 shorts to VSS, all on M5 at the partitions'
                             north and south edges. pdngen ends the top's VSS straps on
                             M5 96 nm outside each partition, over the partition's M5
                             pins, so the router cannot leave those pins. The straps are
                             cut back to 0.4 um in a scripted stage on the routed
                             database (run top 06).
slack setup/func/SS          -130.2 ps, 386 of 12,074 endpoints, from
                             ``u_charge.decide_node`` through the 128-way ``timely``
                             select to the per-node ``timely``, ``owing`` and
                             ``reinsert`` flags of the shaper. Needs a change of the
                             shaper's RTL, which is frozen.
slack hold/*/FF              -3.7 ps, 7 endpoints, ``scan_in[1]`` to
                             ``u_shaper/timely[98]`` (SI)
clocks slew/*/TT             78.7 ps against 60 ps at 13 clock pins of the shaper's
                             queue entries
electrical slew/*            18 pins over 0.32 ns at SS, 3 at TT and FF
crossings unlisted           4,705 crossings of the ring node had no entry. Listed since,
                             a run of the check alone leaves one miss.
crossings synchroniser       the core's busy level reaches its synchronizer in the ring
                             node as the OR of two shaper registers, which can glitch;
                             the RTL must register the level first
equiv, rtl macros            the scan inputs of ``u_pipe0`` differ from the RTL, since
                             the top's stitch puts the top's own flops ahead of the
                             partitions; the stitch must put them after ``u_pipe3``
rtl registers                ``u_charge.c6_total[34]`` undecided, with the difference
                             above elsewhere
levels                       the partition's own run was still under way when the top's
                             run began, so no verdict of it was there to read
===========================  ==============================================================

The mutants check passed at 90% of all mutants and 80% of control
mutants; its survivors are listed in its notes. Coverage was 99.6% of
lines and branches. ``top_05_signoff.txt`` holds the verdict lines and
each failing item; ``signoff.csv`` holds the recorded figures.
