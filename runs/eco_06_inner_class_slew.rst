.. ===========================================================================
.. eco_06_inner_class_slew.rst : eco2 with its slew stage, SIGNOFF PASS
.. ===========================================================================

======================================================
Run eco 06: eco2 with the slew stage, SIGNOFF PASS
======================================================

Run eco 05 failed only the slew limit: the copy hung 31 new loads on the
scan flop of ``access_address[4]`` (36 pins over 0.32 ns, worst 0.45 ns).
The stage ``5_2_slew`` after the route (commit 2d8e87d) puts new loads over
the limit behind buffers of their own on the routed wires::

    qm: eco2 slew repair: 3 buffers added

The route of the three buffers ended without violations, and the frozen
flow's repair, fill and final stages followed. ``signoff run
signoff/qm_pipe_eco2.toml -j 6`` on the final database gave::

    SIGNOFF PASS qm_pipe-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  ===============  ===============
Figure                         Eco 05           Eco 06
=============================  ===============  ===============
Cells added                    283              286
Cells moved                    1                1
Cells removed                  60               60
Setup, SS ``func``             +10.2 ps         +4.8 ps
Hold, FF ``func``              +9.0 ps          +9.2 ps
Pins over the slew limit       36               0
IR drop                        not read here    0.78%
=============================  ===============  ===============

The run was made in the late changes' own build folder at commit 96890dc,
whose flow files equal those of commit ea52b58. It was not run with
``--record``. The scan shift and directed runs of run eco 05 were not
repeated on this netlist; the three buffers sit on data nets outside the
scan path. No top run of the revision exists.
