.. ===========================================================================
.. eco_12_new_global_route.rst : eco1 with the dead sums swept and a new global route
.. ===========================================================================

====================================================================
Run eco 12: eco1 with its dead sums swept and a new global route
====================================================================

``make eco1-pipe`` with the files of commit 9912f25 (six threads), on run
pipe 17's final database, beside run top 19's detailed route.

The stage matched the revised netlist at every endpoint and swept the
inverse pair sums whose loads it moved, with the inverters that fed only
them::

    qm: 418 cells added at the points of change
    qm: 418 cells copied in, 561 dead cells removed
    qm: all 5170 endpoints match the revised netlist on 4096 random patterns
    qm: 2122 nets routed again

The route of the touched nets got further than in run eco 11 (6,752
markers after its first pass, 1,845 after its second) and then stopped
with DRT-1231 on the same pin as in run eco 11,
``u_sched/u_queue_state/zero_weight[236]/D``. Every wire was then taken
off and the block routed globally again as a whole, without overflow
(24.65% of the routing resources used), and then in detail.

The full route read 15,677 markers after its first pass, 4,626 after its
second and 4,068 after its third, close to run eco 11's course (17,437;
5,570; 4,884) which stopped at 2,162. The session ended in its fourth
pass, so the run has no result beyond those counts; the new global route
alone had not changed the course of the detailed route in its first three
passes.

Run eco 11's 2,162 markers were then placed against the change's cells:
1,700 lay on or within 0.3 um of an added cell, and 1,435 of them at its
208 AO333 cells (about seven a cell, against one an AO33 and under one an
inverter). The partition's own netlist has no AO333. Run eco 14 builds the
change without it.
