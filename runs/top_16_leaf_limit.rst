.. ===========================================================================
.. top_16_leaf_limit.rst : clock tree leaf limit of the top
.. ===========================================================================

=====================================================================
Run top 16: the top's clock tree with a leaf limit of 8 registers
=====================================================================

Cause
=====

Every clock pin over the slew limit in run top 15 (91.9 ps at TT against
60 ps, 20 pins) hangs on a leaf of one of the shaper's 32 gated level
clocks (``u_shaper/u_buckets/level_clock[k]``, 28 registers each). The
clustering options of the top's clock tree stage never reached those nets:
OpenROAD's tree builder clusters a clock net's registers under leaf buffers
only when the net has more than 200 of them (``min_clustering_sinks_ =
200``, a compile-time constant of its H-tree builder); below that the H-tree
splits the net until a branch holds at most the leaf limit of registers,
15 by default. Each level clock therefore got two leaves of 13 to 16
registers spread over about 25 x 35 um, whose wires the router takes down
to M2 and M3 in the buckets' crowded rows. Runs top 09 to 14 changed the
clustering, the leaf buffers' flavour and the leaves after routing; none of
them changed how the tree builder cut these nets.

No Tcl command sets the leaf limit; the tree builder's parameters are open
to OpenROAD's Python interface (``getTritonCts().getParms()
.setNumMaxLeafSinks``). The stage ``4_1_cts`` now runs
``flow/scripts/top_cts.py`` under ``openroad -python``: it reads the
placed database, sets the limit to 8 and sources the unchanged tree script
in the same session; a Tcl error in the script fails the stage.

Judged at global route
======================

On run top 15's placed database (files of commit d8bf860), the clock tree
stage and global route were run three times with only the limit changed,
and the slew at the level clocks' register pins read at SS with global
route parasitics:

==============================  ===============  ===============  ==========
Figure (GRT, SS)                Limit 15         Limit 8          Limit 6
==============================  ===============  ===============  ==========
Worst level-clock pin slew      84.9 ps          36.1 ps          21.5 ps
Clock buffers                   626              900              1,028
Top registers' arrival          490-555 ps       500.5-541.9 ps   not read
Flat insertion (all flops)      482.8-583.0 ps   482.8-583.0 ps   not read
==============================  ===============  ===============  ==========

The limit of 15 reproduced run top 15's tree exactly (the same worst
slack before repair, -2674.01 ps setup and -40.22 ps hold with the ideal
budgets of the stage). Routed leaves in run top 15 read at most 1.5 times
their global-route slew, so 36.1 ps predicts at most about 55 ps at SS
after routing, under the 60 ps limit, which is judged at TT. Limit 8 was
taken rather than 6: it meets the limit with 128 fewer buffers in the
spine.

The stage's ``4_1_cts`` on a copy of run top 15's placement with the files
of the change took 139 s at eight threads.

Build
=====

The limit went into the clean ``make signoff`` of run clean 02 (commit
78f890d), which builds the top from synthesis. Its tree stage reproduced
the trial (level-clock registers 500.5 to 541.9 ps before the spine's
padding, 161 s). On its global-route database (``5_1_grt``), the clock
pins of the top's registers were read at SS with global-route parasitics
in a separate session: the level clocks' worst is 34.4 ps, but two leaves
of the spine's own tree are slow::

    96.445 u_core_reset_sync/stage1$_DFF_PN0_/CLK                       clknet_leaf_56_clk_spine_net_regs
    68.145 u_shaper/u_buckets/g_lane[3].operand_level[4]$_DFF_P_/CLK    clknet_leaf_225_clk_spine_net_regs
    56.202 u_shaper/u_wheel/read_mark[60]$_SDFF_PN0_/CLK                clknet_leaf_167_clk_spine_net_regs
    pins over 60 ps: 7

Those leaves are clusters of the spine net (3,515 registers, clustered
under leaves of 12 within 20 um), yet leaf 56 spans 104 um and reaches the
reset synchronizer 81 um west of its buffer, and leaf 225 spans 74 um: the
clusters are not bounded for registers that no tight cluster takes. The
partition's tree stage already gives flops farther than 35 um from their
leaf buffer a buffer of their own at their centre; the top's stage now
does the same (commit 83f6c5e). On a copy of run clean 02's placed
database (``3_4_placed``) with that change, the tree stage added 10 such
buffers (15 flops, 2 of them on the ring clock) and, read the same way at
global route::

    62.867 u_shaper/u_buckets/g_lane[6].operand_level[10]$_DFF_P_/CLK   clknet_leaf_225_clk_spine_net_regs
    61.639 u_shaper/u_wheel/read_mark[60]$_SDFF_PN0_/CLK                clknet_leaf_167_clk_spine_net_regs
    46.597 u_shaper/u_buckets/g_level[20].value[20]$_SDFF_PN0_/CLK      clknet_2_3__leaf_u_shaper/u_buckets/level_clock[20]
    pins over 60 ps: 4

The tree's setup repair on that copy (``4_2_repair``) ended at +12.2 ps at
SS with placement parasitics, against +10.4 ps in run clean 02 without the
far buffers, with the top's registers at 498.5 to 569.8 ps and the flat
estimate unchanged (482.8 to 583.0 ps).

The limit is 60 ps at TT after routing; in run top 15 a leaf read 84.9 ps
at SS at global route and 91.9 ps at TT in sign-off, so a pin over about
55 ps at SS at global route is at risk. Flops 25 to 35 um from their leaf
remain on leaves 225 and 167 (46 flops on 23 leaves lie beyond 25 um). The
routed figures of run clean 02, whose tree has no far buffers, calibrate
that ratio for the spine's leaves.
