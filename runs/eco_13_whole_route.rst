.. ===========================================================================
.. eco_13_whole_route.rst : eco2 routed with the whole block
.. ===========================================================================

===========================================================
Run eco 13: eco2 routed with the whole block
===========================================================

``make eco2-pipe`` with the files of commit b8e3065 (six threads), on run
pipe 17's final database, beside run top 20.

Change
======

Commit b8e3065: the ECO stage routes the change with the whole block from
a new global route (placement kept), without first routing the touched
nets among the wires that stay. Both revisions' routes of their touched
nets had stopped with DRT-1231 after two passes, 40 to 65 minutes in
(runs eco 11 and eco 12).

ECO stage
=========

The stage matched the revised netlist at every endpoint, as in run
eco 11::

    qm: all 5180 endpoints match the revised netlist on 4096 random patterns
    qm: eco2 counts: 246 cells added, 3 moved, 4 resized, 58 removed, 496 nets rerouted, 96 endpoints changed, 10 new registers

Worst slack with the new cells placed was -29.86 ps (setup) and -65.41 ps
(hold); after the stage's repairs +6.68 ps and +11.09 ps on placement
estimates. The new global route had no overflow (24.37% of the resources
used, 348,879 um). The detailed route converged:

=====  ==========
Pass   Violations
=====  ==========
0      13,586
1      2,417
2      2,020
3      78
4      3
5, 6   1
7      0
=====  ==========

The route took 99 minutes (peak 19.5 GB), the stage 6,541 s in all.

Slew stage
==========

On the routed wires three nets with new loads were over the slew limit::

    qm: u_config/_0589_: 28 new loads behind eco2_slew_0
    qm: short_table\[584\]: 1 new loads behind eco2_slew_1
    qm: short_table\[924\]: 1 new loads behind eco2_slew_2

The stage placed decap again everywhere before its route, as the ECO
stage does, and routed the three buffers among the wires that stay: 354
violations after the first pass and 280 after the second, then::

    [ERROR DRT-1231] Pin u_loc_match/d3_way_flex\[2\]$_DFF_P_/SI does not have access point

The stage took 3,236 s to that stop. The top's routed change had met such
a stop in run top 12, where decap placed again everywhere met the wires
that stay, and cleared decap only around its new cells after it. Commit
e82ec3d does the same in
the slew stage: decap within 2 um and one row of each buffer gives way
(wider if the buffers find no room), the gaps take filler, which has no
metal, and the route goes through the fallback that routes the whole block
after a DRT-1231 stop. A scratch run of the new stage on the routed
database cleared 74 decap cells, moved the buffers at most 1.4 um and
placed 114 filler cells.

The stage was run again with commit e82ec3d. Its route read 336
violations after the first pass and 282 after the second, about as many
as before, and stopped with DRT-1231 on the same pin,
``u_loc_match/d3_way_flex[2]/SI``. Decap placed again was not the cause;
the cause is not yet known. The stage then took every wire off and routed
the whole block again (14,068 violations after its first pass); that
route was running when this record was written.
