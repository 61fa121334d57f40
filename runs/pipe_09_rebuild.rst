.. ===========================================================================
.. pipe_09_rebuild.rst : partition rebuilt from a clean build folder
.. ===========================================================================

==================================================
Run pipe 09: the partition rebuilt, SIGNOFF PASS
==================================================

The partition was rebuilt from an empty build folder on the committed files
of commit 85d491e, whose partition flow is that of run pipe 08 (commit
483ad22), at the same six threads. Detailed routing took 61 minutes on a
loaded machine, the whole flow 83 minutes. Its final database, netlist and
GDS are the ones that the top of run top 03 was built on.

``signoff run signoff/qm_pipe.toml -j 6 --record`` on the final database
and GDS gave::

    SIGNOFF PASS qm_pipe: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The figures repeat those of run pipe 08 within a few picoseconds, which
shows that the layout is not repeated bit for bit on another machine:

==========================  =============  =============
Figure                      Pipe 08        Pipe 09
==========================  =============  =============
Setup slack, SS             +0.557 ps      +3.478 ps
Hold slack                  +1.081 ps      +1.128 ps
Static IR drop VDD / VSS    1.00% / 0.65%  1.00% / 0.65%
Clock skew (signoff)        81.0 ps        76.0 ps
Port skew                   34.9 ps        34.4 ps
Cell area                   4,179.4 um2    4,178.7 um2
Signal wire                 251,509 um     251,642 um
Power (estimate)            71.06 mW       71.05 mW
==========================  =============  =============

The routed repair swapped 44 cells to LVT and found no hold miss.
``pipe_09_signoff.txt`` holds the verdict lines; ``signoff.csv`` holds the
recorded figures.
