.. ===========================================================================
.. top_14_routed_change.rst : routed change with scan-input hold cells
.. ===========================================================================

=====================================================================
Run top 14: routed change with scan-input hold cells; route stuck
=====================================================================

Run top 12's top was taken again from its Vt-swapped database
(``5_5_swap``, unchanged) through ``5_6_eco`` at eight threads, with the
top files of commit a4f1b3e: the route over the whole die (unchanged nets
not held), the libraries read ahead of the constraints, and two changes
for run top 13's misses:

- Scan inputs took a hold target of 8 ps at FF (``TOP_ECO_HOLD_TARGET_SCAN``),
  since run top 13's one hold miss was a scan input in the buckets that the
  change timed at 1.0 ps and sign-off at -3.1 ps.
- A clock leaf over 1.4 times the 50 ps target at SS was cut in three
  (the level 0 leaf's kept half read 71.2 ps at TT after a cut in two).

A probe of run top 13's layout before this run (routed parasitics at FF,
scan enable free) counted the scan inputs under 8 ps of hold: 2 on the
routed top before the change, 18 after it. The splits, not the route,
moved them: a scan path has no logic, so the skew between the halves of a
split leaf is all its margin.

The stage reported::

    qm_top: 19 of 501 clock leaves over 50.0 ps at SS split, 22 buffers added
    qm_top: 408 hold cells added, 0 endpoints left under target at FF
    qm_top: 864 nets routed again
    [ERROR DRT-1231] Pin u_shaper/u_buckets/g_level\[25\].value\[7\]$_SDFF_PN0_/SE does not have access point
    qm_top: detailed route stopped at u_shaper/u_buckets/g_level\[25\].value\[7\]$_SDFF_PN0_/SE, 63 nets around it freed
    [INFO DRT-0199]   Number of violations = 500.      (passes 4 to 20)
    qm_top: routed change: 22 clock buffers and 408 hold cells added (430 cells), 0 moved, 864 nets routed again
    qm_top: stage 5_6_eco written in 7692 s            (peak 23.2 GB)

The stage's timing after the change and before its route, with the touched
nets estimated from the placement (the figures of the run table), read
setup -20.9 ps (TNS -55 ps) and hold +1.4 ps; run top 13's stage read
the same setup at that point, and its route and Vt swaps took it to +0.3 ps
at sign-off.

Of the hold cells, 283 went ahead of partition inputs (as on run top 13),
122 ahead of scan inputs in the buckets and 3 elsewhere. The first route
stopped in its third pass on a scan enable pin without access; the stage
freed the nets around that cell and routed again, from 2,573 markers to
517 after four passes and 500 from then to the twentieth, each later pass
taking no time. The router's report (``5_6_eco.drc.rpt``) lists 383 metal
spacing, 84 shorts, 21 end-of-line keep-out, 7 cut spacing, 3 end-of-line
spacing and 2 cut shorts, 279 of them on M2, all in the buckets' rows
(x 247 to 352 um, y 165 to 202 um): between the level clocks' root and leaf
nets, the supply rails, the new hold cells' nets and the buckets' own nets.

The database was not carried on to sign-off: a route with 84 shorts fails
lvs and drc whatever else it meets. The chain was stopped at ``5_8_swap``.

Cause and next step
===================

The buckets' rows were the crowded region of every top run, and 122 more
cells there, each with two new nets, took the router past what it could
clear. The hold cells were needed only because the splits moved the scan
paths. The routed change therefore leaves clock leaves whole
(``TOP_ECO_LEAF_SPLIT = 0``, commit 63bc745): the scan inputs keep the
margin they had before the change (2 under 8 ps), hold cells go mainly
ahead of partition inputs in the channel, and the clock slew stays the
open item of the clock slew limit's pending entry, whose best figure
(71.2 ps at TT) is run top 13's with splits.
