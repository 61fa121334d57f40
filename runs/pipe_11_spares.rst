.. ===========================================================================
.. pipe_11_spares.rst : M9 on the top's pitch, spare gates
.. ===========================================================================

==============================================================
Run pipe 11: M9 at 11.34 um and spare gates, SIGNOFF PASS
==============================================================

The partition was rebuilt with two changes on the flow of run pipe 10. The
M9 straps moved from 10.8 um to 11.34 um (``QM_PDN_PITCH_M9``), so that the
top's partition pitch of 136.08 um holds exactly 12 of them and one M9 mesh
with bumps can run over all four partitions. M8 stays at 10.8 um. The new
stage ``3_2_spares`` places 38 groups of eight tied, dont_touch RVT spare
gates after global placement (QM Block Specification, section 10.1), and the
later placement stages were renumbered to ``3_3_stitch``, ``3_4_repair``
and ``3_5_placed``. Synthesis, floorplan, macros, pins and global placement
gave the same results as run pipe 10 (the netlist is identical), and the
spare stage reported::

    qm: 30 of 30 grid tiles hold a spare group, 11 of them off the tile centre
    qm: 3 spare groups at the wdrr logic, centre 102.895 121.424 (2566 cells)
    qm: 3 spare groups at the event logic, centre 91.641 129.804 (728 cells)
    qm: 2 spare groups at the map logic, centre 27.648 88.764 (8 cells)
    qm: 38 spare groups, 304 gates and 38 tie cells, 33.80 um2 (0.19% of the core)

The first three detailed routes were stopped from outside the flow on a
machine shared with other jobs (signal 9 when memory ran out, then signal
15 twice); the fourth ended with 0 violations. The routed repair swapped 47
cells to LVT for setup and one for hold. On the final database the
partition is at 47.86% utilization (``check_floorplan.tcl``, 71 items
passed), and the M9 pins of the abstract start at 2.36 um (VSS) and
5.96 um (VDD) with a pitch of 11.34 um.

``signoff run signoff/qm_pipe.toml -j 6 --record --out build/signoff_pipe``
on the final database and GDS gave::

    SIGNOFF PASS qm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This run was built on the RTL ahead of the closure changes (the ring's
writes met by a core reset, the shaper's C5 selects), and run pipe 12
rebuilt the partition with them and the same two flow changes. Pipe 12 is
the frozen partition; this run only shows the spares and the M9 pitch alone
on the earlier netlist.

==========================  ==============  ==============
Figure                      Pipe 10         Pipe 11
==========================  ==============  ==============
Spare gates                 0               304
Utilization                 47.69%          47.86%
Router violations           0               0
Setup at SS                 +3.5 ps         +18.5 ps
Hold at FF                  +1.1 ps         +3.7 ps
IR drop, worst rail         1.00%           0.79%
Clock skew                  not kept        72.8 ps
==========================  ==============  ==============
