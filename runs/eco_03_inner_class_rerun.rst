.. ===========================================================================
.. eco_03_inner_class_rerun.rst : eco2 rerun on the partition of run pipe 12
.. ===========================================================================

=====================================================================
Run eco 03: inner traffic class on run pipe 12, one point differs
=====================================================================

The second late change was applied by ``make eco2-pipe`` to the routed
partition of run pipe 12, with the stage of commit 415fdb7 (reuse of a frozen
net only for words with at least 1/16 ones and zeros, comment of 524e67b),
at four threads. The patched RTL synthesized to 28,057 cells. The stage
found 96 changed endpoints and copied their cones::

    qm: 6 endpoints with other words, 90 with equal words but a new function in their cone
    qm: 10 new registers: D:u_config/inner_class_enable {D:u_desc_in/d1_inner_tclass\[0\]} ...
    qm: 95 cells copied in, 14 dead cells removed
    qm: gates copied by module: u_map_stage 15 u_config 59 u_loc_match 6 u_desc_in 3; 2 inverters for inverse functions

Hold repair added 60 buffers (worst hold -47.25 ps at
``u_desc_in/d1_inner_tclass[0]`` before it). The detailed route ended
without violation after seven passes (1,123, 332, 311, 21, 1, 1 and 0
violations), and no pin lacked an access point this time. The stage's
counts::

    qm: eco2 counts: 155 cells added, 0 moved, 0 resized, 14 removed, 281 nets rerouted, 96 endpoints changed, 10 new registers

The routed repair found no setup miss in ``func``. Its closing line
``worst slack max -73.97`` is read with ``scan_en`` free, so it is not the
``func`` figure.

Sign-off (``signoff run signoff/qm_pipe_eco2.toml -j 4``) gave::

    FAIL  gatesim      23 of 24 items passed, 1128 s
            fail final/test=ring_traffic: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAILED at cycle 27693: ring  read target 1 address 0a00: read 00000000, expected 00000100
    FAIL  rtl          4 of 6 items passed, 1155 s
            fail registers: 1 of 3888 registers' next states differ from the RTL: u_config.response_data[8]
            error macros: 21 of 927 macro inputs are undecided, with differences elsewhere: u_way3.u_macro/addr_in[1], ...
    PASS  drc          3 of 3 items passed
    FAIL  equiv        5 of 6 items passed, 1158 s
            fail registers: 1 of 3882 registers' next states differ from the synthesised netlist: u_config.response_data[8]
    SIGNOFF FAIL qm_pipe-eco2 (not signed off): 26 passed; failed: gatesim, equiv, rtl, record; not applicable: antenna, rebuilt, levels, faults

The threshold of commit 415fdb7 mended four of the five points of run eco 02
(the enable and the three class bits of the slice-map address). The one
left is response bit 8, where a ring read of word 0x0A00 returns the
enable. The cone of that register in the final netlist reads 80 sources and
the revised one 81; the missing one is ``u_config/inner_class_enable``. The
revised function is the frozen read-back with one more term, an address
decode of 16 bits and the enable, which random words almost never set. Its
word was therefore that of the frozen read-back, a balanced word that the
threshold lets through, and the copy reused that net. The rtl, gatesim and
undecided macro points follow from the same register (the bench reads 0 at
0x0A00 where it wrote 1).

Fix (commit 169a62a): a frozen net is reused only where its cone reads
exactly the sources of the revised net, and the stage stops when a copied
endpoint reads other sources than in the revised netlist. Run up to that
check on the same inputs, the copy takes 223 cells, removes 60, and finds
every endpoint on the revised netlist's words and sources::

    qm: 223 cells copied in, 60 dead cells removed
    qm: all 5147 endpoints match the revised netlist on 4096 random patterns
    qm: 0 endpoints read other sources than in the revised netlist:

The scan shift on the final netlist (``make eco2-scan-shift``) passed: 3,878
scan flops on eight chains, the ten new flops among them, every chain
shifting 80 bits out after exactly its length, and the damaged netlist
failing on chains 2 and 3 as built.

The directed runs (``make eco2-runs``) fail on the frozen RTL and pass on
the patched one, each phase as required::

    PASS eco2 frozen inner_class +phase=combinations: fail (CHECK FAILED at cycle 7079: ring  read target 1 address 0a00: read 00000000, expected 00000100)
    PASS eco2 frozen inner_class +phase=change: fail (CHECK FAILED at cycle 6611: pipe 0 enqueue against table, got/expected: queue 24/26 tclass 0/2)
    PASS eco2 frozen inner_class +phase=reset: fail (CHECK FAILED at cycle 6279: pipe 3 enqueue against table, got/expected: queue 25/24 tclass 1/0)
    PASS eco2 patched inner_class +phase=combinations: pass
    PASS eco2 patched inner_class +phase=change: pass
    PASS eco2 patched inner_class +phase=reset: pass

The figures of the frozen partition's sign-off and of this run are compared
below.

==========================  ===============  ===================
Figure                      Pipe 12 (start)  eco 03 (signoff)
==========================  ===============  ===================
Setup slack, SS, ``func``   +10.1 ps         +10.1 ps
Hold slack, FF              +3.9 ps          +9.8 ps
Cells added, moved          0                155, 0
Cells removed               0                14
Cell area                   4,209.3 um2      4,223.1 um2
DRC, router violations      0, 0             0, 0
IR drop                     0.78%            0.78%
Equivalence                 pass             1 register differs
Bench on the final netlist  pass             ring_traffic fails
==========================  ===============  ===================

Open: the rerun of the stage with the source test (run eco 05), its route
and sign-off, the views and the top's run on them. The ``record`` check
fails until a passing run is recorded with ``--record``.
