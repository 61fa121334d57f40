.. ===========================================================================
.. top_20_hold_estimates.rst : the top's global-route hold stage on placement estimates
.. ===========================================================================

=====================================================================================
Run top 20: the top's global-route hold stage on placement estimates
=====================================================================================

``make -f flow/qm_top.mk TOP_INNER=1 build/qm_top/6_final.gds`` at eight
threads, from run top 19's global-route setup database (``5_2_setup``, the
same files up to that stage), beside runs eco 13 and eco 14.

Change
======

Run top 19's hold stage read the ring_clk branch to ``u_pipe3`` on the
global route's parasitics at 97.1 fF and 738.9 ps of wire delay, added
3,638 hold buffers against it, and its slew repair then put BUFx16f chains
on 157 long wires, which cost the wheel-to-buckets paths 400 ps (run top
19's record).

- Commit 0190932 judged hold on placement estimates and kept the slew
  repair on the global route. The stage added 312 hold buffers, but the
  slew repair again found 157 long wires, inserted 221 buffers in 173 nets
  and legalized one 68.3 um away. On placement estimates at SS the wheel's
  slot phase again missed the buckets' operand registers by 289.0 ps.
  The route that followed was stopped at once.
- Commit b6a3f6f judges the slew repair on placement estimates too.

Hold stage
==========

With both repairs on placement estimates (commit b6a3f6f)::

    worst slack min 3.35                      (flow mode, both corners, before)
    [INFO RSZ-0032] Inserted 312 hold buffers.
    max displacement            0.9 u
    [INFO RSZ-0037] Found 4 long wires.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    max displacement            0.7 u
    worst slack min 14.99
    qm_top: stage 5_3_hold written in 1139 s

The stage's last worst setup slack, -3,145.99 ps in flow mode, is the
scan enable's own bound to ``u_pipe3/scan_en`` (a path that the flow's mode
times and sign-off's modes hold constant), the same as before the stage.
A scratch session of one corner on placement estimates read the stage's
database at SS in ``func`` at +29.97 ps of setup (as before the stage) and
at FF at +32.34 ps of hold.

Detailed route
==============

The route converged in eight passes (18,223; 3,068; 2,219; 106; 3; 1; 1;
0 violations) in 2 hours 30 minutes at eight threads, peak 19.6 GB; the
first pass of run top 19's database had read 22,393.

Routed timing
=============

The Vt swap stage (``5_5_swap``) read the extracted route at -500.51 ps of
setup and -219.11 ps of hold (both corners in one session), made 2,431
setup swaps and left -369.49 ps. Sessions of one corner on its database
with the route's SPEF:

======================  ==============================================================
Reading                 Worst
======================  ==============================================================
SS, ``func``, setup     **-369.5 ps**, ``u_shaper/u_wheel/slot_phase[0]`` to
                        ``u_shaper/u_buckets/g_lane[1].operand_level[17]``; 12 of the
                        worst endpoints are the buckets' operand registers
FF, flow mode, hold     **-144.3 ps**, ``u_pipe2/ring_out_data[53]`` to
                        ``u_pipe3/ring_in_data[53]`` (ring_clk); -8.2 ps on the
                        top's own scan inputs (clk)
======================  ==============================================================

The setup path loses 629.5 ps on one net, ``u_shaper/u_buckets/_12103_``:
a BUFx3 at x = 276.8 um drives ten loads from x = 246 to 353 um along
y = 173 to 179 um, 62.2 fF routed on the thin layers. No macro stands
between them. On placement estimates the same path met setup with about
100 ps to spare.

The ring_clk leaf ``clknet_1_1_1_ring_clk`` runs from its buffer at
(307.7, 158.8) um in the spine to the ring_clk pins of ``u_pipe2`` and
``u_pipe3`` on the partitions' north edges, at x = 294.4 um (13.6 um away)
and x = 430.5 um (122.8 um away); the tree routes leaf nets on the thin
layers like signal nets. Its 97.1 fF and 738.9 ps on the global route
(run top 19) were the route's own, and the pins' distances from the
buffer give the skew behind the hold misses from ``u_pipe2`` to
``u_pipe3``. The hold stage's reading there was real, and the change of
this run rested on a wrong reading of it. The stages after the Vt swaps
were stopped; commit d39c9a2 returns the hold stage to the global route's
parasitics.

.. image:: qm_top_20_routed.png

The routed top after the Vt swaps (``make -f flow/qm_top.mk TOP_INNER=1
picture-top TOP_PICTURE=5_5_swap``): the buckets (red) fill the spine's
centre between the wheel's register files (grey, west) and the node
tables' (grey, east); the cells below the partitions are the top's
buffers of the pipe ports on the die's south edge.

Left for the next build: a ring_clk leaf of its own for each partition's
pin, beside it, in place of one leaf for two partitions 136 um apart; and
buffering of the buckets' wide nets on the global route's parasitics
without the long BUFx16f chains that run top 19's slew repair made.

