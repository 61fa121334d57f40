.. ===========================================================================
.. eco_07_strict_priority_rebuilt.rst : eco1 on the rebuilt partition
.. ===========================================================================

=====================================================================
Run eco 07: strict priority on the partition with refills in rotation
=====================================================================

The partition was rebuilt with ``qm_refill`` taking waiting slices in
rotation, and ``eco1`` was run again on its routed database at four
threads, from the same revised netlist (28,993 cells). The stage stopped
at its own endpoint comparison, before the route::

    qm: pick bit 0 at u_sched/u_wdrr/_2121_, 5 loads
    qm: pick bit 1 at u_sched/read_row\[0\], 1 loads
    qm: pick bit 2 at u_sched/read_row\[1\], 2 loads
    Error: eco.tcl, 887 qm: 2 of 5142 endpoints differ from the revised netlist: {D:u_sched/u_wdrr/response_queue\[1\]} {D:u_sched/u_wdrr/response_queue\[2\]}

Cause
-----

The points script finds the net of each frozen pick bit by its word with
the grant valid and out of reset, and moves every load of that net to the
new pick. On pipe 12 the response register read that net. In the rebuilt
netlist synthesis folded pick bits 1 and 2 into the response register's
load enable, so the register reads factors of each bit and no whole copy
of it. The only nets that carry the whole bits are the read row, whose
loads are the queue-state read addresses. The table below shows the
rebuilt netlist around the two registers.

==========  ================================================  ===============================================
Pick bit    Read row (the only net of the whole bit)          Response register's D
==========  ================================================  ===============================================
1           ``read_row[0]`` = AND3 of ``_2015_``,             AO22 of the held value under ``!grant_valid``
            ``_2020_`` and ``net10106``                       and ``net10106`` under AND3 of ``grant_valid``,
                                                              ``_2015_`` and ``_2020_``
2           ``read_row[1]`` = OR2 of ``_2041_`` and           OA22 of the held value and ``grant_valid``,
            ``_2050_``                                        with ``_2041_`` and OR2 of ``!grant_valid``
                                                              and ``_2050_``
==========  ================================================  ===============================================

Moving the read row's loads joined the new pick at the read addresses,
which then matched the revised netlist, and missed the response register.
The factors cannot take the new pick in its place, because each of them
also feeds 5 to 32 pointer registers, which must keep the rotation pick.

Fix
---

After the pick nets are moved, the script follows each response queue
bit's D cone. Where it does not reach the moved pick net, the D pin takes
an AO22 that loads the zero-weight pick on a grant that finds a
zero-weight queue and the frozen D otherwise, with one AND2 and one NAND2
of the grant valid and the zero-weight found shared by the bits (commit
fac5f8c). Where the cone does reach it, as it did on pipe 12, nothing is
added::

    qm: 2 response queue bits joined at their D pins
    qm: 316 cells added at the points of change
    qm: all 5142 endpoints match the revised netlist on 4096 random patterns
    qm: 1 endpoints read other sources than in the revised netlist: {D:u_sched/u_event/told\[1\]}

First route
-----------

The route was clean after nine passes (5,994, 2,380, 2,227, 319, 30, 7, 5,
5 and 0) in 76 minutes, and the slew stage found no new load over the
limit::

    qm: eco1 counts: 345 cells added, 22 moved, 29 resized, 0 removed, 1337 nets rerouted, 143 endpoints changed, 0 new registers

``signoff run signoff/qm_pipe_eco1.toml -j 4`` passed equivalence and
failed setup::

    PASS  equiv        6 of 6 items passed, 944 s
    FAIL  slack        35 of 36 items passed, 509 s
            fail setup/func/SS: -0.091059 ns (at least 0), grant_slice_pin[4]$_DFF_P_/QN to u_sched/u_wdrr/pointer[32]$_SDFFE_PN0P_/D; 93 of 8673 endpoints miss, by 2.656 ns in all
    SIGNOFF FAIL qm_pipe-eco1 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

The failing paths run from the grant slice through the new decode, the
zero-weight found and the pointer's valid into the pointer registers.
Four of the 27 hold buffers of the stage's hold repair sit in the OR tree
of the zero-weight found (125 ps at SS). The stage timed its new nets
without wire, where the new pick's path into the read address of
``u_qs_deq`` missed hold by 9.97 ps at FF. On the routed wires that path
held by 71 ps with three hold buffers in it (39 ps), so the buffers were
not needed.

Second route
------------

``eco.tcl`` now estimates every net from the placement once the new cells
are placed and reads the routed parasitics again for the nets that keep
their wires (commit c4c433d). Setup repair then started from -234.13 ps
and ended at +1.37 ps, and hold repair found only 12 scan inputs, none on
the new pick. The route was clean after eight passes (6,692, 2,440, 2,159,
187, 7, 1, 1 and 0) in 84 minutes::

    qm: eco1 counts: 332 cells added, 63 moved, 93 resized, 0 removed, 1516 nets rerouted, 143 endpoints changed, 0 new registers

The slew stage again found no new load over the limit. The routed repair
started from -81.38 ps in ``func`` and swapped 384 cells over two passes.
``signoff run signoff/qm_pipe_eco1.toml -j 4`` on the final database gave::

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  slack        36 of 36 items passed, 1024 s
    FAIL  record       21 of 24 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_refill_load_wait_max
            fail cell_area_um2: 4489.8, recorded as 4262.9 (within 85.3)
            fail wire_length_um: 2.7787e+05, recorded as 2.6284e+05 (within 5.26e+03)
    SIGNOFF FAIL qm_pipe-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Figures
-------

The figures of the rebuilt frozen partition and of both routes are
compared below.

==========================  ===============  ====================  ====================
Figure                      Frozen           First route           Second route
==========================  ===============  ====================  ====================
Setup slack, SS ``func``    +7.2 ps          -91.1 ps              +2.7 ps
Hold slack, FF              +3.8 ps          +9.4 ps               +9.5 ps
Cells added, moved          0                345, 22               332, 63
Cells removed               0                0                     0
Cell area                   4,436.2 um2      4,489.3 um2           4,489.8 um2
Wire length                 267,445 um       277,871 um            277,871 um
Equivalence                 pass             pass                  pass
IR drop                     0.80%            0.80%                 0.80%
==========================  ===============  ====================  ====================

The 395 cells added or moved stand against the limit of 847. The record
check compares the figures with those of run eco 04 on pipe 12 in
``runs/signoff.csv``, and the rebuilt partition alone already differs by
more than its tolerance (4,436.2 um2, 267,445 um). No run was made with
``--record``, so the revision is not signed off until one is. Not run on
this database: the scan shift, the directed runs, the views and the top's
sign-off of the revision.

Run again with ``--record`` on the same database at commit c97e056, which
writes this partition's figures in place of run eco 04's::

    SIGNOFF PASS qm_pipe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
