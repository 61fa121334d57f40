.. ===========================================================================
.. checks_01.rst : first runs of the project's own layout checks
.. ===========================================================================

==================================================
Run checks 01: own checks before the top is routed
==================================================

The five checks of ``flow/checks.mk`` (flat timing, clock insertion and
skew, SLVT share, utilization with the top's channels and strip, and the IR
drop of both levels added) are meant for the final layouts. No routed top
existed yet, so they were run with ``make -f flow/checks.mk
own-checks-placed-top`` on two earlier databases of the top, each with the
routed partition of run pipe 04 (database of commit 90c7aef, with the
parasitics that sign-off run pipe 05 extracted from it):

- the placed top of run top 01 G (commit 70e5740), which has no clock tree,
- the top's first clock-tree database (stage ``4_1_cts`` of the top flow in
  the working tree, with setup and hold not yet repaired), which has no run
  record yet.

The top's netlist and parasitics were written from each database by
``scripts/flat_top_estimate.tcl``, with placement estimates at one RC for
both corners. Every figure below therefore rests on estimated top wiring and
on the partition of run pipe 04, whose clock tree is older than the views the
top was built on.

===============  =============================  ==============================  ===============================  ======
Check            Limit                          Placed top (top 01 G)           Top with clock tree              Result
===============  =============================  ==============================  ===============================  ======
Flat timing      Setup and hold slack at least  Setup -42,352.5 ps, hold        Setup -267.1 ps (2,178           FAIL
                 0 at SS and FF, ``func`` and   -42,480.1 ps at SS ``func``.    endpoints), hold -19.3 ps at SS
                 ``shift``                      ``clk`` is one unbuffered net   ``func``; hold -41.1 ps at FF
Clock tree       Insertion at most 595 ps,      Insertion 39,316 ps, skew       Insertion 598.7 ps, skew         FAIL
                 skew at most 100 ps over all   36,623 ps                       85.1 ps over 20,361 flops
                 ``clk`` flops
SLVT share       None in the specification;     Top 5.97% (2,646 of 44,305),    Top 4.48% (2,020 of 45,046),     PASS
                 unknown masters fail           partitions 0% (31,284 each),    block 1.19% of 170,182 cells
                                                block 1.56% of 169,441 cells
Utilization      46% within 2 points,           Partition 48.3%. Channels       As on the placed top             FAIL
                 channels at most 12 um         9.936 um and free of cells,
                                                strip 6.480 um, 1,560 strip
                                                buffers
IR drop sum      3% per rail, both levels       Partition VSS 18.731%, VDD      As on the placed top             FAIL
                 added                          4.1166% (run pipe 05), no
                                                report of the top
===============  =============================  ==============================  ===============================  ======

On the top with its clock tree, the flat clock reaches the top's flops at
513.6 to 589.5 ps and the partitions' flops at 521.5 to 598.7 ps, with
320 ps to each partition's clock pin and 277 ps inside. The insertion limit
is missed by 3.7 ps, and the partition's own 277 ps is over the 250 ps that
the specification budgets for it. The report gives the latest flop::

    insertion   598.7 ps at u_pipe0/u_sched/u_queue_state/nonempty[126]$_SDFFE_PN0P_/CLK, limit 595 ps
    skew         85.1 ps over 20361 clk flops (earliest u_shaper/u_buckets/g_level[30].value[9]$_SDFF_PN0_/CLK), limit 100 ps

The worst setup paths are the top's own (``u_shaper/u_charge/c6_total`` to
``u_shaper/timely``), as the top flow reported before its repair. The paths
through partition pins meet setup with 80.3 ps (``scan_out[0]`` from
``u_pipe3``) and hold at SS with 1.4 ps, and miss hold at FF, where the top
has not been repaired yet::

    -27.0  ring_clk  ring_out_ready -> u_pipe3/u_ring/out_ready_last$_DFF_P_/D
     -3.0  clk       p0_desc_valid -> u_pipe0/u_desc_in/d1_valid$_SDFF_PN0_/D

In ``shift`` the ring-to-core crossing from ``u_ring/out_data[35]`` to
``u_shaper/config_read_data[21]`` misses its one-period bound (1,176.4 ps)
by 195.3 ps.

The partition's utilization is the one finding that stands on a routed
database. At placement its cells took 3,826.9 um2 (run pipe 03, 46.2%).
After the clock tree, hold repair and routing of run pipe 04 the logic is
31,284 cells of 4,134.1 um2, and with the macros and taps the core is at
48.3%, 0.3 points over the tolerance. Sign-off run pipe 05 read the same
figure (``utilisation_pct`` 48.31). The placement of run pipe 06 (45.6%) has
not been routed yet.

The floorplan check (``scripts/check_floorplan.tcl``) was written for the
placed partition. On the routed database it counted 59,092 fill and decap
cells into the utilization (91.1%), and it stopped at the first routed wire::

    Error: check_floorplan.tcl, 259 Invalid method.

It now leaves out masters of class ``CORE SPACER`` and walks each wire with
``dbWireDecoder``. On the placed partition it gives the same verdicts as
before (71 passed), and on the routed one it passes everything but the
utilization (70 passed, 1 failed).

Three settings of the flat sessions came from these runs. The top's
constraints derate only its register files, so the partitions'
``fakeram_256x64`` and ``fakeram7_256x32`` take the 10% of the partition's
own constraints. Fill, decap and taps have no timing view and become black
boxes, and any other missing master stops the session. The first estimate of
the top left its clock nets out (3,665 loaded drivers without parasitics),
because its clocks were ideal. The estimate now propagates them, and every
loaded driver has parasitics.

Each check was run on a damaged input as well. The table compares the
damaged figure with the same check on the undamaged input. On the placed top
the flat timing and clock checks fail before the damage, so the top with
its clock tree is the telling case for them.

=====================  ============================================  =========================  ==========================
Target                 Damage                                        Undamaged                  Damaged
=====================  ============================================  =========================  ==========================
check-clock-tree       ``u_pipe3/clk`` behind eight HB4xp67 cells    Skew 85.1 ps               Skew 784.0 ps, FAIL
                       (top with clock tree)
check-flat-timing      The same netlist                              Hold -19.3 ps at SS        Hold -634.5 ps at SS
                                                                                                (``p3_desc_valid`` into
                                                                                                ``u_pipe3``), FAIL
check-slvt             One BUFx2_ASAP7_75t_R renamed to a master     PASS                       FAIL, ``link_design``
                       that no library has                                                      stopped (ORD-2013)
check-utilization      A way SRAM turned, ``desc_valid`` moved       Top 17 of 17 passed        Top: channel 14.256 um and
                       north, ``u_pipe3`` 4.32 um east, a buffer                                a cell in a channel, FAIL
                       in a channel
check-ir-sum           Test reports in ``tests/cases``               VSS 2.7%, PASS             VSS 3.1%, FAIL, and no
                                                                                                top report, FAIL
=====================  ============================================  =========================  ==========================

A flat session on the top with its clock tree took 1.8 to 4.9 minutes and
up to 3.3 GB, and the four sessions 7 to 9.5 minutes, two at a time. On the
placed top, whose unbuffered clock net spans the die, a session took 3.5 to
5.9 minutes and up to 6.4 GB. The clock check took 2 to 3 minutes, the SLVT
count 10 s and the utilization checks about 2 minutes.

Not run: the routed top, the new routed partition, the top's sign-off run
(so the IR sum has no second figure), and the TT corner. The specification
gives no SLVT limit and no tolerance for the utilization, so the check takes
the floorplan check's 2 points and reports the SLVT share alone
(``SLVT_LIMIT`` sets a limit).
