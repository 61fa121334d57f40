.. ===========================================================================
.. top_19_side_groups.rst : the top on the signed-off partition, leaves kept on one side of the macros
.. ===========================================================================

=====================================================================================
Run top 19: the top on run pipe 17's partition, with leaves kept beside the macros
=====================================================================================

Cause of run top 18's late registers
====================================

Run top 18's global-route database (``5_1_grt``) was routed again in a
scratch session as the flow's stage routes it, and every clock pin of the
top's own registers on ``clk`` was listed at SS with its arrival, slew, net
and the positions of its buffer and its flop. The register files of the
wheel (x = 151.8 to 160.2 um and 168.8 to 177.2 um) and of the node tables
(x = 374.5 to 382.9 um and 391.5 to 399.9 um) stand from y = 167.8 um to
201.4 um, nearly the spine's whole height above the partitions (157.7 um).
The tree builder sees no macros:

- ``clkbuf_leaf_98`` stands at (166.6, 190.9) um in the 8.6 um channel
  between the wheel's two register files, with flops at x = 146 to 149 um
  west of one and x = 180 to 186 um east of the other. Its net is routed
  like a signal net, below the register files' blockage, round their south
  ends: 207.6 ps of slew at SS and arrivals to 594.3 ps. ``clkbuf_leaf_31``,
  in the same channel, read 152.2 ps.
- The far-flop buffers (``clkbuf_far_*``, one stage below their leaf) put
  their flops up to 90 ps after the top's mean: ``clkbuf_far_3`` at
  617.4 ps, ``clkbuf_far_4``, placed at (80.9, 189.5) um between the core
  reset synchronizer at x = 6 um and three queue registers at x = 130 um,
  at 578 to 589 ps.

Change
======

Commit f349bfd: once the tree is built, the flops of each clock buffer are
joined into groups of flops within 12 um of each other with no macro
between them (neither L-shaped path between two flops crosses a macro
widened by 0.5 um). The group nearest the buffer stays on it with every
group within 35 um that no macro separates from it; each other group gets
a copy of the buffer at its centre, fed from the buffer's input net, so
that its flops keep the tree's depth. A buffer with no group in reach
moves to its largest group. This replaces the far-flop pass in the top's
tree stage; the partition's tree stage keeps its own.

Build
=====

``make -f flow/qm_top.mk TOP_INNER=1`` from the tree stage on, with the
files of commit f349bfd on run top 18's placement (``3_4_placed``, the
same files up to that stage), at eight threads:

==============  ==========================================================  =======
Stage           Figures from the stage log                                  Time
==============  ==========================================================  =======
``4_1_cts``     56 leaf copies, 18 leaf buffers moved; top registers        142 s
                501.2 to 563.5 ps before the spine's padding, 517.5 to
                579.8 ps after one pad buffer; flat insertion on clk at
                SS 486.7 to 596.3 ps, skew 109.6 ps
``4_2_repair``  1,234 setup endpoints before repair; worst slack +10.53 ps  2,057 s
``4_3_hold``    worst hold slack -32.01 ps before, +9.08 ps after           2,559 s
``5_1_grt``     no overflow (M7 0.81% used); top registers 508.0 to         920 s
                590.7 ps, flat insertion 452.5 to 590.7 ps, **skew
                138.1 ps** (211.6 ps in run top 18)
``5_2_setup``   -1,359.48 ps before repair, -571.99 ps after (2             887 s
                endpoints), 186 buffers, 1,778 cells resized
``5_3_hold``    both corners, flow mode: -661.93 ps at 577 endpoints        2,614 s
                before, +13.68 ps after 3,638 hold buffers; overflow 0
==============  ==========================================================  =======

A scratch global route of the tree stage's database (``4_1_cts``), read
the same way as run top 18's, put the worst clock-pin slew of the top's
registers at 44.6 ps at SS (a level clock of the buckets), against
207.6 ps, and the latest register at 592.7 ps.

Global-route estimates
======================

Four nets of the spine, each under 90 um across, read 90 to 103 fF of wire
at global route (``u_shaper/net18460``, ``u_shaper/u_buckets/net18494``,
``net18448``, ``u_shaper/u_wheel/net18573``): the global router gave
``net18460`` 663 um of wire (``report_wire_length``) while its guides lie
within 74 x 11 um. Through two of them the setup stage read -1,346 ps from
the wheel's slot phase to the buckets and -656 ps into the node-cost
register file; the next nets read at most 48 fF. The nets are repeaters'
outputs added by the global-route stage's repair rounds. Their cause was
not found. The hold stage's -661.93 ps at ``u_pipe3/ring_out_ready`` (FF,
flow mode) was not seen at SS, where that pin holds by +194.3 ps, and was
not traced at FF; its 3,638 hold buffers against 492 in run clean 02 are
the price of that stage's reading. The routed stages repair on extracted
parasitics.


Detailed route
==============

The first detailed route (``5_4_drt``) was killed by the kernel's
out-of-memory handler 45 minutes in (18.2 GB, in its second pass after
22,393 markers at the first), when a CI run started beside it and run
eco 12's route; the kernel took the largest process. It was started
again with nothing but run eco 12 beside it.

The second detailed route reached its second pass (22,393 markers after
the first) before the session ended. In the next session the route was
started a third time and stopped in its second pass, because the hold
stage's database was found damaged (below).

Hold stage read again
=====================

The global-route setup and hold databases were read in scratch sessions
of one corner each, on placement estimates and on a new global route of
the stage's own kind:

=====================================  ==============================  ==============================
Reading                                ``5_2_setup`` (before hold)     ``5_3_hold`` (after)
=====================================  ==============================  ==============================
SS, ``func``, placement estimates      setup +29.97 ps                 setup **-298.6 ps**
FF, ``func``, placement estimates      hold +6.04 ps                   hold +10.64 ps
FF, flow mode, placement estimates     hold +6.04 ps                   not read
FF, flow mode, global route            hold **-629.8 ps** at           not read
                                       ``u_pipe3/ring_out_ready``
SS and FF, flow mode, placement        hold +3.35 ps; at               not read
                                       ``u_pipe3/ring_out_ready``
                                       +44.7 ps (FF)
=====================================  ==============================  ==============================

On the global route's parasitics the ring_clk branch
``clknet_1_1_1_ring_clk`` read 97.1 fF, 2,225 ps of slew and 738.9 ps of
wire delay to ``u_pipe3/ring_clk`` (arrival 882.1 ps at FF), where the
placement estimates put that pin at 206.7 ps. The hold stage's -661.9 ps
is that reading, and it is not a mix of corners: one corner alone shows
it. The hold repair's own legalization moved cells by at most 0.9 um. The
slew repair after it, on the same parasitics, found 157 long wires and put
chains of BUFx16f on them, one legalized 68.3 um away, and six of them on
the wheel's slot phase on its way to the buckets: the path from
``u_shaper/u_wheel/slot_phase[0]`` to
``u_shaper/u_buckets/g_lane[1].operand_level[20]`` arrived at 1,504.1 ps
before the stage and at 1,903.7 ps after it (placement estimates, SS). The
routed stages swap Vt only, which does not recover 300 ps. Run top 20
repeated the hold stage on placement estimates, and its route showed the
global route's reading of the ring_clk branch to be the route's own: one
leaf net serves the ring_clk pins of ``u_pipe2`` and ``u_pipe3``, 13.6 and
122.8 um from its buffer.
