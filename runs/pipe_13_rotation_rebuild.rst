.. ===========================================================================
.. pipe_13_rotation_rebuild.rst : partition rebuilt with refills in rotation
.. ===========================================================================

=================================================================
Run pipe 13: refills in rotation, rebuilt from RTL; SIGNOFF PASS
=================================================================

The partition was rebuilt from synthesis in an empty build folder at six
threads, from the partition files of commit d320d06, which equal those of
every later commit named below. Two things changed against run pipe 12:

- ``qm_refill`` takes the waiting slices in rotation (design review case
  C7, run func 06).
- The tap stage keeps rows only where a segment is at least 4.5 um wide.
  At 4.0 um the sliver between the halos of the east way stack and the
  west queue files (4.16 um, inside the hard blockage of that gap) kept its
  rows, and the placement check of the first attempt stopped on its end
  caps::

      [WARNING DPL-0004] Placed in rows check failed (480).
      [ERROR DPL-0033] detailed placement checks failed.

The stages took 96 minutes in all, the detailed route 63 of them at
15.7 GB with two function checks beside it. ``signoff run
signoff/qm_pipe.toml --record -j 4`` at commit 6d7aa6c gave
(runs/pipe_13_signoff.txt)::

    SIGNOFF PASS qm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          Pipe 12             Pipe 13
==============================  ==================  ==================
Setup slack, SS func            +10.066 ps          +7.161 ps
Hold slack, FF                  +3.888 ps           +3.827 ps
IR drop                         0.78%               0.80%
Clock skew / port skew          78.4 / 44.4 ps      69.1 / 31.9 ps
Clock latency                   257.9 ps            253.0 ps
Clock slew                      not kept            45.0 ps
Power                           71.06 mW            71.66 mW
Die                             126.576 x 151.200   127.008 x 151.200
Die area                        19,138 um2          19,204 um2
Cell area                       4,209 um2           4,436 um2
Utilization (sign-off)          47.69%              48.78%
Cells (logic)                   25,853              26,399
==============================  ==================  ==================

The die is 0.432 um wider, one M9 pitch step, because the floorplan sizes
the core from the synthesized cell area. Cell area grew by 5.4% against run
pipe 12, more than the rotation's few dozen cells. The clock tree stage
inserted 2,271 hold buffers; the counts of run pipe 12 were not kept, so
the share of each stage in the growth is not known.

Utilization misses the project's own bound
==========================================

The floorplan check (``scripts/check_floorplan.tcl``) on the final
database reads::

    utilization: cells and macros 8790.1 um2 over a core of 18020.4 um2, 61217 fill and decap cells left out
    FAIL utilization 48.8% within 46 +- 2: 48.8%

The specified 46% within two points is missed by 0.8 points. Closing it
needs a larger core, so a partition and top rebuild; it was not made in
this run and stays open.

Not checked in this run
=======================

The partition's picture was not redrawn; runs/qm_pipe_routed.png is still
that of run pipe 07.
