.. ===========================================================================
.. eco_10_revision_tops.rst : the frozen top on each revised partition
.. ===========================================================================

=====================================================================
Run eco 10: revision tops of eco1 and eco2
=====================================================================

Each revision's top is the frozen top of run top 15 on that revision's
partition (runs eco 07 and eco 09). Three starts were tried; the last is
the one in the flow.

First start: the frozen DEF over the revised abstract
=====================================================

The frozen top's DEF, read over the revised abstract, gave a database on
which parasitics extracted from itself left at least 1,000 pins and 1,000
nets unannotated (STA-1648 and STA-1650 on names holding ``$``). eco2's
routed change then timed scan inputs at -23.4 ps and asked for 321 hold
cells; it was stopped before its route (commit 66c9b88).

Second start: the frozen database with both sets of obstructions
=================================================================

The start read the frozen top's final database and added the revised
abstract's obstructions to the partition master (commit af0b78f; OpenDB
removes no obstruction of a master). Every net kept its name, and the
routed changes asked for what a probe of run top 13 with the revised views
had predicted::

    eco2:  qm_pipe keeps 13207 obstructions and takes 1708 more
           hold -12.2 ps, setup 496.3 ps at u_pipe0/desc_data[163]: hold_eco_20846 added
           qm_top: routed change: 0 clock buffers and 18 hold cells added (18 cells), 0 moved, 30 nets routed again
           [INFO DRT-0199]   Number of violations = 175.    (first pass)
           [INFO DRT-0199]   Number of violations = 0.      (fifth pass)
           qm_top: stage 5_6_eco written in 4397 s            (peak 22.8 GB)
    eco1:  qm_top: 0 hold cells added, 0 endpoints left under target at FF
           qm_top: no cell added and no net touched, the route is kept

``signoff run signoff/qm_top_eco2.toml -j 4`` on eco2's top::

    SIGNOFF FAIL qm_top-eco2 (not signed off): 25 passed; failed: frozen, macros, routing, lvs, clocks, record

- frozen: the table's exceptions ``DECAP_*`` and ``FILLER_*`` matched no
  change (sign-off counts the 18 hold cells as cells added, and neither
  decap nor fill); logic, placement, clock tree, pins, pin order and
  outline had no change.
- macros: the placed abstract differed from the revised one in its
  obstructions on M2 to M7 (the union of both sets).
- routing: four shorts of top supply stripes on M6 with the revised
  obstructions, in ``u_pipe0``, ``u_pipe2`` and ``u_pipe3``.
- lvs: one short of VDD to VSS inside ``u_pipe2`` and ``u_pipe3``.
- clocks: the frozen top's clock slew (91.961 ps at TT), with no pending
  entry for the revision's configuration yet.
- record: no row of ``qm_top-eco2`` in the sign-off record yet.

drc passed (3 of 3), and so did timing: setup +3.9 ps at SS, hold +6.0 ps
at FF in both modes; IR drop 0.82%.

The shorts have one cause. The top's M6 supply stripes run into a
partition's outline wherever the frozen abstract left M6 open, up to the
first obstruction; in ``u_pipe3`` the stripe at y = 87.7 um ends 30.2 um
inside the partition. eco2's route inside the partition took that room: its
net ``u_config/_0197_`` runs on M6 at the stripe's height from 30.156 um
to 37.548 um in the partition's own coordinates, under the stripe's last
0.05 um (from the partition's DEF and the top's database).

Third start: the revised master alone, the top's wiring cleared
===============================================================

The start now moves the four instances onto a master read from the revised
abstract and removes the frozen master, so the database holds the revised
obstructions alone (it stops unless both abstracts are equal ahead of
their obstructions; a copy with one pin shape moved by 0.108 um stopped
it). Against the obstructions that the frozen abstract lacked it cuts the
top's supply stripes back, removes supply vias on them, and takes the wires
off signal nets that meet them (commits 3e16290 and f4c72c4). A route stage
routes those nets where the routed change keeps its route. The starts
reported::

    eco2:  qm_top: 4 partitions moved to the revised master, 13629 obstructions (the frozen master had 13207)
           qm_top: 10 supply shapes cut clear of the revised obstructions (0 pieces left out), 6 supply vias removed
           qm_top: 9 signal nets over the revised obstructions lose their wires
    eco1:  qm_top: 4 partitions moved to the revised master, 14558 obstructions (the frozen master had 13207)
           qm_top: 8 supply shapes cut clear of the revised obstructions (17 pieces left out), 16 supply vias removed
           qm_top: 8 signal nets over the revised obstructions lose their wires

Checked against every revised obstruction, frozen ones included, 1,182
signal nets met one, all at the partitions' pins, where the frozen route
had been accepted; the check therefore reads only the new obstructions.

Sign-off of the third start
===========================

eco2's top, routed with 18 hold cells as before and no open net left for
the route stage (files of commit f4c72c4),
``signoff run signoff/qm_top_eco2.toml --record -j 6``
(runs/eco_10_eco2_top_signoff.txt)::

    SIGNOFF OPEN qm_top-eco2 (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

Setup +3.9 ps at SS, hold +6.0 ps at FF, IR drop 0.82%, frozen passed
with 18 cells added and none moved, macros, routing, lvs and drc passed.
The clock slew is the frozen top's, 91.97 ps at TT at 20 pins of the
buckets' level 16 leaf, in the pending entries.

eco1's top kept its route in the change, and the revision's route stage
routed the 8 freed nets over the whole die in 3,394 s (peak 19.9 GB).
``signoff run signoff/qm_top_eco1.toml --record -j 6``
(runs/eco_10_eco1_top_signoff_first.txt)::

    SIGNOFF FAIL qm_top-eco1 (not signed off): 27 passed; failed: drc, levels; open: clocks

- drc: six markers of M6.S.2 ("Min. horizontal spacing between M6 :
  40nm") at (215.51, 125.34) um, (212.10, 125.60) um and beside them:
  the ends of a VSS and a VDD stripe on M6 that the start had cut to
  32 nm (M6's minimum spacing) from the revised obstructions, ending at
  x = 215.477 and 212.069 um (read from the top's database).
- levels: this build had no sign-off run of eco1's partition GDS (the one
  of run eco 07 was made on another build folder).

Setup +3.9 ps, hold +6.0 ps and IR 0.82% passed. eco2's drc had passed,
but the deck runs on a sample of the die's windows (236 of 1,176), so its
cut ends were no proof. A stage after the route (``5_8_clear``) now cuts
every supply shape to two routing pitches from the obstructions that the
frozen abstract lacks; it removes metal only::

    eco1:  qm_top: 1174 obstructions on routing layers that the frozen abstract lacks
           qm_top: 36 supply shapes cut to two pitches from the revised obstructions (7 pieces left out), 5 supply vias removed
    eco2:  qm_top: 946 obstructions on routing layers that the frozen abstract lacks
           qm_top: 21 supply shapes cut to two pitches from the revised obstructions (2 pieces left out), 1 supply vias removed

Sign-off after the clearance stage
==================================

Both tops were streamed again from ``5_8_clear`` (files of commit 9087b81;
the flow files are those of commit ae65f71). eco1's partition GDS was
judged on this build first (``make eco1-signoff``)::

    SIGNOFF PASS qm_pipe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/qm_top_eco2.toml --record -j 4``
(runs/eco_10_eco2_top_signoff.txt) and
``signoff run signoff/qm_top_eco1.toml --record -j 5``
(runs/eco_10_eco1_top_signoff.txt)::

    SIGNOFF OPEN qm_top-eco2 (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN qm_top-eco1 (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

=========================  ==================  ==================
Figure                     eco1 top            eco2 top
=========================  ==================  ==================
Setup slack, SS            +3.9 ps             +3.9 ps
Hold slack, FF             +6.0 ps             +6.0 ps
IR drop                    0.82%               0.82%
Cells added / moved        0 / 0               18 / 0
Clock slew at TT           91.995 ps           91.972 ps
Routing, lvs, drc          pass                pass
=========================  ==================  ==================

The only open entry is the clock slew, which both keep from the frozen
top. Gate-level scan shift and four-state runs passed at both levels of
both revisions on the final netlists (``make eco1-gate-checks``,
``make eco2-gate-checks``), and their damaged copies failed.
``make -k eco2-own-checks`` on these runs' parasitics::

    flat timing  setup +3.9 ps (SS func and shift), hold +5.3 ps (FF func), +6.0 ps (FF shift)   PASS
    insertion    562.9 ps at u_pipe2/u_config/gen_short[6].entry[45]$_DFF_P_/CLK, limit 595 ps
    skew         102.8 ps over 20431 clk flops, limit 100 ps                                      FAIL
    SLVT         worst level 8.19%                                                                PASS
    utilization  48.9% within 46 +- 2                                                             FAIL
    scan         7 chains on clk balanced (537 536 545 536 536 536 537): spread 9                 FAIL
    IR sum       1.608% VDD, 1.571% VSS, limit 3.0%                                               PASS

eco2's ten new flops joined one chain, which the floorplan check's
balance item refuses.
``make -k eco1-own-checks`` on eco1's runs::

    flat timing  setup +2.7 ps (SS func), +3.9 ps (SS shift), hold +6.0 ps (FF func and shift)   PASS
    insertion    562.4 ps, limit 595 ps
    skew         102.3 ps over 20391 clk flops, limit 100 ps                                      FAIL
    SLVT         worst level 8.20%                                                                PASS
    utilization  49.1% within 46 +- 2                                                             FAIL
    IR sum       1.610% VDD, 1.571% VSS, limit 3.0%                                               PASS
