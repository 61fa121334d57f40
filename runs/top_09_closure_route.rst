.. ===========================================================================
.. top_09_closure_route.rst : top with the closure fixes, to global route
.. ===========================================================================

=======================================================================
Run top 09: the C5 selects beside the node flags, routed, SIGNOFF FAIL
=======================================================================

The top was built from synthesis at commit 2d0598c on the views of run pipe
12, at eight threads, with the shaper's C5 selects of the waiting flag, the
debt flag and the expiry bit moved beside the node flags (run top 08 found
their 384 nets overflowing global routing over ``u_pipe1``) and every flow
fix of runs top 07 and top 08.

Global routing now ends without overflow::

    Total          8074158        819466           10.15%             0 /  0 /  0

The figures to global route are listed below against runs top 06 and top
08, from the flow's own reports at SS in ``func`` and at FF for hold.

=====================================  ==============  ==============  ==============
Figure                                 Top 06          Top 08          Top 09
=====================================  ==============  ==============  ==============
Setup after the tree's repair          -160.8 ps       +8.1 ps         +10.7 ps
Hold buffers at the tree               1,835           975             2,024
Hold after the hold stage (FF)         not kept        +11.4 ps        +11.1 ps
Partition clock pins at the tree       315.9-317.8 ps  313.9-314.6 ps  313.9-314.6 ps
Top registers at the tree              515.0-574.7 ps  506.1-546.9 ps  501.1-563.1 ps
Flat insertion at the tree (estimate)  not kept        483.4-589.4 ps  483.4-589.4 ps
Global route overflow                  0               224             0
Worst setup before the route's repair  -3,028.1 ps     -3,153.7 ps     -3,214.1 ps
Flat insertion at global route         not kept        449.0-639.0 ps  448.8-597.9 ps
=====================================  ==============  ==============  ==============

The worst setup figure before the global route's repair is the same kind
in all three runs; run top 06 went from it to -86.7 ps in its repair stage.
At the tree the flat skew estimate is 105.9 ps, set by the partition's own
registers, which spread from 169.6 to 274.8 ps behind its clock pin in its
Liberty view. Balancing the top cannot bring it under 100 ps; the
partition's tree must be tightened.

The global route's setup repair (stage ``5_2_setup``, 13 minutes) then
closed setup at SS, where run top 06 had ended at -86.7 ps::

    worst slack max -143.24
    tns max -81027.52
    worst slack max 7.00
    tns max 0.00

The hold repair at global route (stage ``5_3_hold``, 7 minutes) left
+14.2 ps at FF. The detailed route took 89 minutes at eight threads and
ended without violations, and the run reached GDS.

Sign-off
--------

``signoff run signoff/qm_top.toml -j 8`` on the final database gave::

    SIGNOFF FAIL qm_top (not signed off): 21 passed; failed: equiv, rtl, drc, slack, levels, record; open: ir, clocks, electrical

Setup at SS now passes (+2.3 ps in ``func``, +15.5 ps in ``shift``), and
equiv, rtl, crossings, lvs and drc pass. Their failures are the pending rows
of run top 06 that nothing fails under any more (the scan order, the
undecided ``c6_total[34]``, M5.W.3 at the partitions' clock pins, setup).
``levels`` fails because the partition's recorded sign-off predates the
shaper's RTL change, which its configuration reads for the bench; it needs a
fresh partition sign-off. ``record`` compares with run top 06. The misses:

==========================  ================================================================
Check                       Lines
==========================  ================================================================
slack hold FF, TT           -12.0 ps at 199 endpoints (FF), -1.8 ps at 2 (TT), from the
                            ``p0_desc_data`` and ``head_data`` ports into ``u_pipe0`` and
                            ``u_pipe1``
clocks slew TT              63.2 ps (limit 60 ps) at 6 clock pins of ``u_charge/h8_debt``
electrical slew             20 pins over 0.32 ns at SS, worst 0.4695 ns at ``u_wheel/_2227_/D``
ir                          2.64% VDD at ``clkbuf_sram_1`` (387.45, 199.53), 4.73% VSS at
                            ``u_shaper/charge_length[7]`` (180.98, 158.76)
==========================  ================================================================

Causes
------

*Clock pins.* The flat clock check on this run's parasitics put the
partitions' clock pins at 310.1, 309.9, 284.9 and 278.8 ps at SS: the west
pair 31 ps after the east pair, where the tree's estimate had them within
0.7 ps. The trunk's nets lie on M6 in the strip, and the extracted root net
couples 16.1 fF to the trunk from the port along its whole west half and
8.0 fF to each branch, against 8.1 fF on its east half. The west branch's
input slew is 148 ps against 107 ps in the east. The late west pins cost
hold at the ports into ``u_pipe0`` and ``u_pipe1``, and flat skew.

*Flat skew.* Over all 20,371 ``clk`` flops it is 124.5 ps (limit 100 ps):
top registers 462.1 to 529.8 ps, the partitions' own spread 83.7 ps behind
pins 31 ps apart. The tree put the top's registers at the middle of the
partition view's window, whose early end comes from early delays; the
partitions' earliest register in late arrival lies 23 ps later than it.

*IR.* On VSS the spine's first row above the partitions has its outer rail
(y = 158.76 um) on the edge of the M5 keep-out over the partitions, so no
strap reached it and the rail was fed from its ends over 191 um. On VDD the
worst cells and the four SRAMs (9 to 17 mV) lie at the north edge, 29 um
above the last bump row; on this database the same grid with bump rows
centred on the die gave 2.15% VDD.

*Slew.* Net ``u_wheel/_0472_`` joins a driver east of the wheel's high SRAM
to three loads in the SRAMs' channel; detailed routing took it around the
macro, 161 um on M2 and M3.

Fixes, in run top 10: the routed stage picks the flavours of the branch and
pin drivers that bring the pins within 5 ps, earliest first (on this
database: 287.0 to 291.3 ps, and the func hold at FF met); the tree aligns
the top's latest register 5 ps ahead of the partitions' latest; the M5
keep-out is 0.36 um; the bump rows are centred on the die; leaf clusters
span at most 20 um. The slew of routed detours is not yet addressed.

.. image:: qm_top_09_global_route.png

The picture shows the database after the global route's setup repair: the
four partitions (grey) on the south strip, the centre cluster of the spine
(buckets, node flags with the C5 selects, arbiter and wheel logic) between
the wheel pair in the west and the node-table pair in the east, the charge
pipeline east of the node tables (cell centroid at x = 435 um), the charge
queues of pipes 0 and 1 west of the wheel pair and those of pipes 2 and 3
in the east, and the ring node at the west end.
