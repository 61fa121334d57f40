.. ===========================================================================
.. top_21_pin_leaves.rst : a leaf buffer beside each partition clock pin
.. ===========================================================================

=====================================================================
Run top 21: a leaf buffer beside each partition clock pin
=====================================================================

``make -f flow/qm_top.mk TOP_INNER=1 build/qm_top/5_2_setup.odb`` at
eight threads with the files of commit 00f2e20, from run top 18's
placement (``3_4_placed``, the same files up to that stage), beside run
eco 13's slew stage. The route was not reached in this session; the run
is judged at global route.

Change
======

In run top 20 one ring_clk leaf net, ``clknet_1_1_1_ring_clk``, served the
ring_clk pins of ``u_pipe2`` and ``u_pipe3`` on the partitions' north
edges, 13.6 and 122.8 um from its buffer, and ``clknet_1_0_1_ring_clk``
those of ``u_pipe0`` and ``u_pipe1`` the same way. The router takes leaf
nets down to the thin layers, and the ring from ``u_pipe2`` to ``u_pipe3``
missed hold by up to 144.3 ps at FF. Commit 00f2e20 counts the partitions'
clock pins among a leaf's sinks in the tree stage's leaf split, at the pin
itself. A pin lies on its partition's box, so it stands alone and gets a
copy of its leaf buffer beside it, fed from the buffer's input net, which
drives only buffers and keeps to M5 to M7. The clk pins have their own
drivers in the strip and are not leaves of the tree.

Tree stage
==========

::

    qm_top: 1 of 2 sinks of clkbuf_1_0_1_ring_clk on clkbuf_side_0
    qm_top: 1 of 2 sinks of clkbuf_1_1_1_ring_clk on clkbuf_side_1
    qm_top: 58 leaf copies for sinks out of reach or behind a macro, 20 leaf buffers moved
    qm_top: SS top registers on clk 517.5 to 579.8 ps, mean 547.0
    qm_top: SS flat insertion on clk 486.7 to 596.3 ps, skew 109.6 ps

Each ring_clk leaf of two partitions became two leaves, one buffer beside
each pin (the original moved to one of them). The clk tree came out as in
run top 19 (56 copies, 18 buffers moved, the same register window).

Global route
============

=================  ============================================================  =======
Stage              Figures from the stage log                                    Time
=================  ============================================================  =======
``4_2_repair``     worst setup slack +10.53 ps (as in run top 19)                1,903 s
``4_3_hold``       hold -32.01 ps before, +9.08 ps after (as in run top 19)      2,472 s
``5_1_grt``        partition clk pins 279.9 to 280.2 ps; top registers 507.5     745 s
                   to 605.1 ps; flat insertion 452.5 to 605.1 ps, skew
                   152.6 ps (138.1 ps in run top 19)
``5_2_setup``      -651.18 ps before repair, -524.31 ps after (run top 19:       1,086 s
                   -1,359.48 and -571.99 ps); TNS -146,543 to -14,897 ps
=================  ============================================================  =======

A scratch session at FF in flow mode routed ``5_1_grt`` globally as the
hold stage does and read the global route's parasitics:

======================================  ===================  ===================
Reading                                 Run top 19           Run top 21
======================================  ===================  ===================
ring_clk at ``u_pipe3/ring_clk``        882.1 ps             186.4 ps
ring_clk at the four partition pins     not read             152.3 to 186.4 ps
Worst ring_clk hold                     -629.8 ps            +15.0 ps
Worst clk hold (buckets' scan inputs)   not read             -36.3 ps
======================================  ===================  ===================

(Run top 19's figures are from its ``5_2_setup`` database, read the same
way.) The ring_clk misses are gone at global route; the clk misses are of
the size that the hold stage mends. The session ended before the hold
stage and the route, so the buckets' setup path of run top 20 is not yet
read on this build; the setup stage's worst endpoints were not listed.

