.. ===========================================================================
.. eco_11_mended_partition.rst : both late changes on the mended partition
.. ===========================================================================

==================================================================
Run eco 11: both late changes on run pipe 17's partition
==================================================================

``make eco1-pipe eco2-pipe`` took each revision's ECO stage from the final
database of run pipe 17 (the mended RTL, SIGNOFF PASS) at four threads a
revision, with the files of commit fe5f3e1, beside the top's build.

The ECO stages
==============

Both stages matched the revised netlist at every endpoint on 4,096 random
patterns before routing::

    qm: all 5170 endpoints match the revised netlist on 4096 random patterns    (eco1)
    qm: eco1 counts: 424 cells added, 55 moved, 105 resized, 0 removed, 1789 nets rerouted, 174 endpoints changed, 0 new registers
    qm: all 5180 endpoints match the revised netlist on 4096 random patterns    (eco2)
    qm: 496 nets routed again                                                   (eco2)

The route of the touched nets stopped in both revisions with DRT-1231, a
pin without an access point on a cell that the change did not touch::

    [ERROR DRT-1231] Pin u_sched/u_queue_state/zero_weight\[236\]$_SDFFE_PN0P_/D does not have access point   (eco1)
    [ERROR DRT-1231] Pin u_config/gen_short\[15\].entry\[25\]$_DFF_P_/SE does not have access point          (eco2)

The stage then took every wire off and routed the whole block again from
the guides that the incremental global route had left. Neither route
converged:

========  =======================================  =====================
Revision  Violations after each pass               End
========  =======================================  =====================
eco1      17,437; 5,570; 4,884; 2,323; 2,181;      2,162 after pass 64;
          2,172; 2,162 from pass 8 on              stage 12,013 s
eco2      15,484; 4,198; 3,180; 952; 833; 819;     stopped in pass 8
          814; 814
========  =======================================  =====================

``eco1``'s 2,162 markers lie in the scheduler, between x = 70 and 110 um
and y = 100 and 140 um around the event unit where its cells were added
(spacing, end-of-line and shorts on M2 and M3, nets of ``u_sched``), with
38 M1 spacing markers at clock-gate outputs, as many as ``eco2`` had. The
routes of the touched nets had been fitted by the incremental global
route round the nets that kept their guides, and the whole block routed
again from them kept those detours. ``eco1``'s stage carried on through
its slew, repair, fill and final stages (no net over the slew limit; 445
setup swaps) to a stream that cannot pass sign-off; its netlist passed the
own scan-shift run (chains of 540 and 541 flops on ``clk``, 117 on
``ring_clk``), and the damaged copy failed it. ``eco2`` was stopped in
its eighth pass. Neither was signed off.

Change
======

Commit 9912f25: after a DRT-1231 stop the block is globally routed again
as a whole (the partition's own setting of 0.25 on every layer) before it
is routed in detail, as the partition's own build routes it; ``eco1``'s
points script hands the 112 inverse pair sums, whose loads move to the
inverse of the new sums, to the sweep of dead gates, which also takes the
inverters that fed only them; each revision's stages run at six threads.
