.. ===========================================================================
.. pipe_10_shared_scripts.rst : partition rebuilt on the shared flow scripts
.. ===========================================================================

=======================================================
Run pipe 10: the partition on shared scripts, PASS
=======================================================

The flow scripts of both levels were reorganized so that netlist queries,
library reading, SRAM clock pins, scan swap and stitch, setup and hold
repair, Vt swaps and the verdicts of the layout and report checks live in
one file each. The partition was then rebuilt from an empty build folder on
commit d4b9560, at six threads. The whole flow took 71 minutes, on a machine
shared with a CI run for its first 25 minutes.

``signoff run signoff/qm_pipe.toml -j 6 --record`` on the final database
and GDS gave::

    SIGNOFF PASS qm_pipe: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The recorded figures equal those of run pipe 09 to the last digit, so the
reorganization left the layout's timing, area and wiring as they were:

==========================  =============  =============
Figure                      Pipe 09        Pipe 10
==========================  =============  =============
Setup slack, SS             +3.478 ps      +3.478 ps
Hold slack                  +1.128 ps      +1.128 ps
Static IR drop VDD / VSS    1.00% / 0.65%  1.00% / 0.65%
Clock skew (signoff)        76.0 ps        76.0 ps
Port skew                   34.4 ps        34.4 ps
Cell area                   4,178.7 um2    4,178.7 um2
Signal wire                 251,642 um     251,642 um
Power (estimate)            71.05 mW       71.05 mW
==========================  =============  =============

The routed repair again swapped 44 cells to LVT and found no hold miss.
Utilization is 47.69% on 32,120 placed cells. The mutants check passed at
86.7% of all mutants and 100% of control mutants, with four survivors
named in its notes: bit 5 of the refill mask in ``qm_sched``, the reset of
``response_found`` in ``qm_wdrr``, the core reset of the positive flags in
``qm_deficit`` and one term of the deficit macro's read enable. Coverage was
99.3% of lines and 99.3% of branches.

The same layout was judged again at commit cd814b9, whose bench adds the
phases of run func 02. That run also gave SIGNOFF PASS with the same
recorded figures, and its mutants check leaves only the read-enable
survivor, which changes no output (run func 02). ``pipe_10_signoff.txt``
holds this second run's lines.

``signoff.csv`` holds the recorded figures, which both runs wrote
unchanged.
