.. ===========================================================================
.. eco_08_inner_class_pipe13.rst : eco2 on the rebuilt partition
.. ===========================================================================

=====================================================
Run eco 08: eco2 on the partition of run pipe 13
=====================================================

The eco2 stage of run eco 06 was run unchanged on the routed partition of
run pipe 13 (``make eco2-pipe`` at four threads, partition files of commit
d320d06). Its patch was re-cut first (commit 5a0bc98), because the bench
hunk no longer applied beside the ``refill_load`` run.

The stage reported::

    qm: 224 cells copied in, 62 dead cells removed
    qm: eco2 counts: 272 cells added, 4 moved, 5 resized, 62 removed, 547 nets rerouted, 96 endpoints changed, 10 new registers
    qm: 2 nets with new loads over the slew limit: u_config/_0589_ u_config/_0591_
    qm: eco2 slew repair: 2 buffers added

``signoff run signoff/qm_pipe_eco2.toml -j 4`` first failed only its
record check, which compares the figures with those recorded from run eco
06 on the earlier partition (cell area 4,456.1 against 4,229.9 um2, and
the new figure ``bench_refill_load_wait_max``). Run again with
``--record`` at commit 41aa471::

    SIGNOFF PASS qm_pipe-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ==================  ==================
Figure                       Eco 06 (pipe 12)    Eco 08 (pipe 13)
===========================  ==================  ==================
Setup slack, SS func         +4.8 ps             +7.2 ps
Hold slack, FF               +9.2 ps             +5.3 ps
Cells added                  286                 274
Cells moved / removed        1 / 60              4 / 62
Cells resized                not kept            125
IR drop                      not kept            0.80%
===========================  ==================  ==================

274 added and 4 moved stay within the 3% of the partition's instances
(847). The stage took 94 minutes and its slew stage 52, both mostly in
detailed routing beside other runs. The directed runs of the revision and its scan shift on
this netlist were not repeated in this run.
