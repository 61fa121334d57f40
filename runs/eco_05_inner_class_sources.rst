.. ===========================================================================
.. eco_05_inner_class_sources.rst : eco2 with the copy's source test
.. ===========================================================================

=====================================================================
Run eco 05: inner traffic class with the source test
=====================================================================

Run eco 03 left one point of ``eco2`` wrong, response bit 8, because the copy
reused a frozen net whose word matched but whose cone lacked the inner class
enable. With the source test of commit 169a62a (a net is reused only where
its cone reads exactly the revised net's sources, and no copied endpoint may
read other sources), ``make eco2-pipe`` ran again on the routed partition of
run pipe 12 at four threads, from the same synthesized netlist (28,057
cells)::

    qm: 223 cells copied in, 60 dead cells removed
    qm: gates copied by module: u_map_stage 15 u_config 185 u_loc_match 6 u_desc_in 3; 4 inverters for inverse functions
    qm: all 5147 endpoints match the revised netlist on 4096 random patterns
    qm: 0 endpoints read other sources than in the revised netlist:

Hold repair added 60 buffers (worst -47.25 ps before it). The detailed
route ended without violation after seven passes (3,886, 673, 596, 94, 8,
1 and 0) in 59 minutes::

    qm: eco2 counts: 283 cells added, 1 moved, 3 resized, 60 removed, 547 nets rerouted, 96 endpoints changed, 10 new registers

The frozen flow's routed repair swapped 103 cells to a faster flavour for
17 endpoints in ``func``.

Sign-off (``signoff run signoff/qm_pipe_eco2.toml -j 4 --record``) passed
equiv, rtl and gatesim, which failed in run eco 03, and failed one check::

    FAIL  electrical   11 of 13 items passed, 135 s
            fail slew/func/SS: 36 pins over; worst eco2_cell_89/A 0.4514 ns (at most 0.32), eco2_cell_53/A 0.4514 ns (at most 0.32)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed, 1488 s
    SIGNOFF FAIL qm_pipe-eco2 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The copy connects a new gate to a register by the register's own output
net. The read-back cone hung 31 loads on the scan flop of
``access_address[4]`` (``u_config/_0589_``), whose frozen loads sit
elsewhere in the partition, and the stage's placement repair, which sees
no wire, left the net as it was. The 0.45 ns slew also reached the frozen
gate ``u_config/_4697_`` (0.323 ns out).

Fix (commit 2d8e87d): a stage after the route reads the routed
parasitics, moves the new loads of every net over the slew limit behind a
buffer of their own, legalizes the buffers with every other cell held and
routes the changed nets. Run on this route, it found three such nets::

    qm: 3 nets with new loads over the slew limit: u_config/_0589_ {short_table\[484\]} u_config/_1102_

The scan shift on the final netlist (``make eco2-scan-shift``) passed, with
3,878 scan flops on eight chains, and the damaged netlist failed on chains
2 and 3. The views were written by ``make eco2-views``. The directed runs
are those of run eco 03, since the patched RTL is unchanged.

The figures of the frozen partition, run eco 03 and this run are compared
below.

==========================  ===============  ===============  ===============
Figure                      Pipe 12          eco 03           eco 05
==========================  ===============  ===============  ===============
Setup slack, SS, ``func``   +10.1 ps         +10.1 ps         +10.2 ps
Hold slack, FF              +3.9 ps          +9.8 ps          +9.0 ps
Cells added, moved          0                155, 0           283, 1
Cells removed               0                14               60
Cell area                   4,209.3 um2      4,223.1 um2      4,229.9 um2
Equivalence                 pass             1 register       pass
Slew limit                  met              met              36 pins over
==========================  ===============  ===============  ===============

The slew stage ran on this route (``make eco2-pipe``), putting 28, 1 and 1
new loads behind three BUFx4 cells. Its detailed route and a new sign-off
had not ended when this record was written, so ``eco2`` is not signed off.
Open: that route and sign-off (with ``--record``, since the rows of
``runs/signoff.csv`` for ``qm_pipe-eco2`` come from the failing run above),
and the top's run on the views.
