.. ===========================================================================
.. top_17_far_groups.rst : top clock tree trial with far-flop groups
.. ===========================================================================

=====================================================
Run top 17: far-flop groups on the mended top (trial)
=====================================================

The top of the mended RTL was taken through its tree stage in a scratch
build folder, on views written from the placed partition of run pipe 15
(the routed partition did not yet exist), to judge the top's clock slew at
global route before the real build. The top's RTL, constraints and flow
were those of commit 123c34f. Nothing of this trial is in the build.

Method
======

After the tree stage, a scratch script routed the top globally as the
flow's global-route stage does (layer adjustment 0.25), estimated the
parasitics from the routes and listed the slew at SS of every clock pin of
the top's own clocked cells. Two trees were compared: the committed stage
(leaf limit of 8, flops more than 35 um from their leaf buffer on a buffer
of their own at their centre), and a trial that gathered the far flops of a
leaf into groups around the farthest one, each group on its own buffer, at
a reach of 20 um.

Results
=======

=====================================  ==========  ===========  ==============
Tree                                   Buffers     Worst slew   Pins over 55
=====================================  ==========  ===========  ==============
Committed stage, reach 35 um           15 far      220.9 ps     34 of 5,621
Far-flop groups, reach 20 um           94 far      189.0 ps     30 of 5,621
=====================================  ==========  ===========  ==============

The worst pins sit on one leaf near the north edge, between the wheel's
register files::

    slew:  220.9 u_shaper/g_queue[1].u_queue/entry_length[14][9]$_DFFE_PP_/CLK clknet_leaf_98_clk_spine_net_regs

Its buffer stands at (166.6, 190.9) um with four flops 18 to 21 um west of
it and six 15 to 21 um east. Its wire carried 28 fF, and the global route
took the west branch 33 um south, to y = 157 um, and back, around the
register file between them. The distance from the buffer is therefore not
what sets the slew: with the groups, the four west flops went onto a
buffer of their own, and the east flops then read 189 ps behind the same
kind of detour. Other leaves of the spine's north rows read 99 to 123 ps
in one trial or the other.

Decision
========

The grouped pass is not in the build. The committed tree stage stays for
the mended top's build, and its routed figure will be read there. The trial
points at leaves whose registers lie on both sides of a register file,
which a limit on distance does not separate; a cluster bound that keeps a
leaf on one side of the spine's macros is the next thing to try. The
trial's partition views had no clock tree, so the top's spine padding
differed from a real build; the leaves' wires do not depend on it.
