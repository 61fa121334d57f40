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
