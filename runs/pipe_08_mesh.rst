.. ===========================================================================
.. pipe_08_mesh.rst : partition rebuilt with the denser mesh, first SIGNOFF PASS
.. ===========================================================================

=========================================================
Run pipe 08: partition with the 10.8 um mesh, SIGNOFF PASS
=========================================================

The partition was rebuilt from a clean build folder with the committed
files of commit 4f5fc57 and the one change of the next commit: the M8 and
M9 mesh at 10.8 um instead of 21.6 um (``QM_PDN_PITCH_TOP``). Run pipe 07
had missed only the static IR drop (VSS 3.81%, VDD 2.73%, limit 2.0%), at
the SRAMs of the east column, which lay up to 10 um from the nearest M9
feed. Signal routing stops at M6, so the change moves no cell and no
signal wire. The flow ran at six threads, detailed routing in 47 minutes.

Stage figures from the flow's reports at SS in ``func`` (hold at FF), on
the final database:

===================  ===================================================
Figure               Value
===================  ===================================================
Setup WNS / TNS      +0.6 ps / 0 (routed repair: 40 cells to LVT)
Hold                 +4.0 ps at FF
Global-route ovfl    0
Router markers       0 after the last pass
Clock ``clk``        3,749 flops, insertion 234.8 to 326.2 ps, skew 91.4 ps
SRAM clock pins      260.7 to 338.9 ps
Cells                32,133; RVT 96.6%, LVT 3.4%, SLVT 0%
===================  ===================================================

``signoff run signoff/qm_pipe.toml -j 6 --record`` on the final database
and GDS gave::

    SIGNOFF PASS qm_pipe: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures (also in ``runs/signoff.csv``): setup slack +0.557 ps, hold
slack +1.081 ps, static IR drop 1.00% (VDD, 6.97 mV) and 0.65% (VSS),
utilization 47.69%, clock skew 81.0 ps, port skew 34.9 ps, power 71.06 mW
(an estimate: the SRAMs' power is the specification's figure), 28,853
synthesized cells, die 19,073 um2, core 17,894 um2, cell area 4,179 um2,
signal wire 251,509 um. ``pipe_08_signoff.txt`` holds the verdict lines of
the run.

The gate-level checks ``scan-shift-pipe`` and ``xsim-pipe`` passed on this
run's final netlist, and their damaged counterparts failed as they must
(two broken chains found; 1,031 unknown samples of ``enq_valid``).
