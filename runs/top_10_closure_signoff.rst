.. ===========================================================================
.. top_10_closure_signoff.rst : top with run top 09's fixes, SIGNOFF OPEN
.. ===========================================================================

===================================================================
Run top 10: routed clock balance and grid fixes, SIGNOFF OPEN (27)
===================================================================

The top was rebuilt from the grid stage at commit 5a40cdc on the views of
run pipe 12, at eight threads, with the fixes that run top 09's sign-off
called for. Synthesis gave the same netlist as run top 09.

==========================================  ==================================================
Change                                      Reason (run top 09)
==========================================  ==================================================
M5 keep-out over the partitions 0.36 um     The spine's first VSS rail had no via, 33 mV
Bump rows centred on the die (9 rows)       Last row 29 um below the north edge, 17 mV VDD
Routed stage evens the partition clock      West pins 31 ps late from the root net's coupling
pins by the drivers' flavours               to the trunk, hold -12.0 ps at FF
Top's latest register 5 ps ahead of the     Top registers 9 ps ahead of every partition
partitions' latest at the tree              register, flat skew 124.5 ps
Leaf diameter 20 um                         Clock slew 63.2 ps at TT
Slew repaired again after the hold buffers  A wheel net's 161 um detour, 0.4695 ns
==========================================  ==================================================

The tree placed the top's registers at 519.7 to 580.9 ps against the
partitions' latest of 589.4 ps (two spine pads). Setup reached +7.5 ps at
global route, and the detailed route took 80 minutes (18.8 GB) and ended
without violations. The routed stage found the partition pins as in run top
09 and swapped five drivers::

    qm_top: routed partition clock pins at 304.6, 304.5, 279.5, 273.4 ps, spread 31.2 ps
    qm_top: 5 clock buffers swapped; pins at 287.0, 286.9, 291.3, 291.2 ps (predicted 286.9, 286.7, 291.5, 291.2), spread 4.4 ps

Sign-off
--------

``signoff run signoff/qm_top.toml --record -j 6`` at commit 2a68c64 gave::

    SIGNOFF OPEN qm_top (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

A first run at commit baf64a1 gave 23 passed. Its rtl check stopped with an
error on the node-state check of review case S1, which was then listed with
the top's RTL files. Sign-off's readers keep the hierarchy and refuse its
references into the shaper's submodules, so the check now runs outside
sign-off (``make check-node-state``). Its levels check read the partition's
sign-off while the partition's fresh ``--record`` run (SIGNOFF PASS, 28
passed) was rewriting it, and its slack and electrical rows failed only
because the pending rows of run top 09 had nothing left under them.

=====================================  ===============  ===============
Figure                                 Top 09           Top 10
=====================================  ===============  ===============
Setup, SS ``func``                     +2.3 ps          +0.5 ps
Hold, FF ``func``                      -12.0 ps         +1.3 ps
Hold, TT ``func``                      -1.8 ps          +15.2 ps
Pins over the slew limit (SS)          20               0
Clock slew at TT (limit 60 ps)         63.2 ps, 6 pins  75.6 ps, 13 pins
IR drop VDD / VSS (limit 1.0%)         2.64% / 4.73%    2.15% / 1.38%
Router and deck violations             0 / 0            0 / 0
Cell area                              6,319 um²        6,357 um²
Power (workload, TT)                   329.4 mW         329.5 mW
=====================================  ===============  ===============

Own checks
----------

``make -k own-checks`` on this run's and run pipe 12's parasitics:

==================  =====================================================  =======
Check               Result                                                 Verdict
==================  =====================================================  =======
Flat timing         setup +0.5 ps (SS func), +8.1 ps (SS shift); hold      PASS
                    +3.9 ps (FF func), +6.7 ps (FF shift)
Flat clock          insertion 475.5 to 573.3 ps, skew 97.8 ps over 20,371  PASS
                    flops (limits 595 ps, 100 ps)
SLVT share          worst level 8.68% (limit 35%)                          PASS
Utilization         partition and channels                                 PASS
IR of both levels   2.93% VDD, 2.13% VSS (limit 3.0%)                      PASS
==================  =====================================================  =======

The first flat timing session stopped on the partition's spare gates,
whose outputs have no net; the check now skips a driver without a net as
one without loads, and it still fails on its damaged netlist.

Open
----

*Clock slew.* One gated leaf of the buckets' level 11 drives 13 registers
at 75.6 ps at TT. With 25 um clusters run top 09 missed at a different leaf
(6 pins, 63.2 ps); the builder's clustering does not bound the routed slew
of gated leaves. No post-route fix has been tried.

*IR.* The top's drop is worst at the north edge beside the 4 mW register
files, whose current runs on the 1.6 um M8 and M9 straps to the nearest bump
row 11 um away. Three grids have missed the top's 1.0% share (runs top 06,
09 and 10); the sum of both levels passes.

.. image:: qm_top_routed.png

The picture shows the final database: the four partitions (grey) on the
south strip, the spine above them with the wheel's register files west of
the centre cluster and the node tables' east of it.
