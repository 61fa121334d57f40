.. ===========================================================================
.. pipe_17_dense_mesh.rst : the partition with repair rounds and the dense mesh
.. ===========================================================================

=====================================================================
Run pipe 17: the mended partition with the dense mesh, signed off
=====================================================================

The partition was built from its synthesis to GDS with the files of
commit 8a8ea22: the mended RTL, the global-route stage's repair rounds
(run pipe 16) and the grid stage's denser mesh from the trials of run
pipe 16 (M7 every 2.7 um, M8 1.7 um every 5.4 um, M9 1.8 um every 5.67 um,
and over the SRAMs M5 and M6 every 1.35 um and M7 every 2.16 um). Six
threads, in its own folder beside run pipe 16, then moved to
``build/qm_pipe``. The synthesized netlist equals run pipe 16's byte for
byte. The top's grid stage on this partition's placed abstract wrote the
bump feed points (``make bumps-top``, commit 7ce87d9): the same
45.36 um array, eight pairs of the new M9 pitch, and for the partition the
same points as trial d6.

Stages
======

==============  ====================================================  =========
Stage           Figures from the stage log                            Time
==============  ====================================================  =========
``4_1_cts``     hold +12.5 ps in the flow's mode, 2,623 hold cells    1,346 s
``5_1_grt``     rounds: hold -77.9 / -12.2 / +15.0 ps, slew pins      1,018 s
                76 / 0 / 0; 424, 18 and 58 hold cells
``5_2_drt``     0 markers after 7 passes (13,699 at the first), peak  4,749 s
                18.4 GB
``5_3_repair``  hold +4.67 ps in the flow's mode                      74 s
==============  ====================================================  =========

The eco stages of both late changes and the top's views started from this
database as soon as it was streamed.

Sign-off
========

``signoff run signoff/qm_pipe.toml --record -j 5`` was run twice, with the
bump points of commit 7ce87d9. The
first run failed only on the pending entries of the partition's IR drop,
which the run then passed, so the entries were removed from
``signoff/pending`` (with those of both revisions' partitions, which take
this grid) and the run was repeated with the list of the commit that
records this run::

    PASS  ir           2 of 2 items passed, 1069 s
            drop/VSS: 1.6451 % (at most 2), 11.5 mV at u_sched/u_queue_state/u_qs_enq_b/u_macro (120.668, 86.88)
            drop/VDD: 1.7897 % (at most 2), 12.5 mV at u_sched/u_queue_state/u_qs_enq_a/u_macro (120.668, 51.504)
    ...
    SIGNOFF PASS qm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          Run pipe 17         Run pipe 15
==============================  ==================  ==================
Setup, SS                       +8.6 ps             +8.1 ps
Hold, FF                        +5.3 ps             -46.3 ps
Worst slew, SS                  0.298 ns            0.475 ns
IR drop, VDD / VSS              1.79% / 1.65%       4.68% / 3.69%
Utilization                     49.80%              49.18%
Clock skew / latency            91.6 / 259.4 ps     90.8 / 256.8 ps
Port skew (clk, SS)             26.7 ps             28.1 ps
Power (workload)                71.82 mW            71.80 mW
Cells after synthesis / placed  30,043 / 37,081     30,043
Wire length                     273,517 um
==============================  ==================  ==================

The worst setup path runs from a queue's nonempty flag to ``event_data[5]``
and the worst hold path from ``scan_in[0]`` to a short entry's scan input.
The IR figures equal those of trial d6 to 0.01%, with the feed points the
top's grid stage wrote for this partition. ``runs/signoff.csv`` holds the
run's figures, and ``runs/qm_pipe_routed.png`` its picture.

Own gate-level checks
=====================

``make -k scan-shift-pipe xsim-pipe scan-shift-pipe-fails xsim-pipe-fails``
on the final netlist, with the top's stages and both revisions' routes
beside it::

    CHAIN 0 length 540: pass, 80 bits out after exactly 540 shifts
    CHAIN 1 length 541: pass, 80 bits out after exactly 541 shifts
    ...
    CHAIN 6 length 541: pass, 80 bits out after exactly 541 shifts
    CHAIN 7 length 117: pass, 80 bits out after exactly 117 shifts
    PASS
    OUTPUT enq_valid                            checked   1031  unknown      0
    PASS

The chain lengths equal run pipe 15's stitch. Both damaged copies failed,
each for its reason (chains 2 and 3 with their middle SI nets traded; the
register of ``enq_valid`` without its D input, 1,031 unknown samples).

Not checked
===========

The own floorplan check was not run on this build. The partition's
utilization stays above its own target of 46% within two points, as in the
runs before.
