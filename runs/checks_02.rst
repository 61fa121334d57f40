.. ===========================================================================
.. checks_02.rst : the project's own checks on the routed levels
.. ===========================================================================

=================================================
Run checks 02: own checks on the routed top
=================================================

``make -k own-checks`` ran on the final netlists and databases of runs
pipe 10 and top 06, with the parasitics that each level's sign-off run
extracted (commit 0312dac for the partition's, the top 06 run for the
top's). Its first attempt failed in three checks, correctly: the flat
timing, clock tree and SLVT checks could not link the top, since the
routed repair of the top puts two SRAM-flavour buffers on hold paths and
the checks read only the RVT, LVT and SLVT views. They now read the SRAM
flavour too, and the SLVT report counts those cells. After that change
``make own-checks-fails`` passed, so every check failed on its damaged
input. The gate-level simulations read the SRAM flavour too; on the top's
final netlist all eight scan chains shift through (2,906 to 2,911 flops,
544 on ``ring_clk``), the four-state run finds no unknown control output,
and the damaged netlists fail both (two chains swapped; 6,425 unknown
output samples).

Flat timing
===========

Each corner and mode is timed in a session of its own, with the top's
netlist and SPEF and each partition's SPEF read with ``-path``:

======  =====  =============  =============  ============  ============  =======
Corner  Mode   Setup WNS      Setup TNS      Hold WNS      Hold TNS      Verdict
======  =====  =============  =============  ============  ============  =======
SS      func   -130.4 ps      -31,006 ps     +21.0 ps      0             FAIL
SS      shift  +10.2 ps       0              +36.4 ps      0             PASS
FF      func   +294.2 ps      0              -1.4 ps       -5.9 ps       FAIL
FF      shift  +538.9 ps      0              -0.3 ps       -0.3 ps       FAIL
======  =====  =============  =============  ============  ============  =======

The setup miss is the top's own, as in its sign-off run. The hold misses
are those of the top's scan inputs, 2 ps less than sign-off's.

Clock insertion and skew
========================

Over all 20,365 ``clk`` flops at SS, insertion runs from 450.1 to
568.6 ps, within the 595 ps limit, and the skew is 118.5 ps against the
100 ps limit. Inside each partition the spread is 84.8 ps. The clock
reaches the pins of ``u_pipe0`` and ``u_pipe1`` at 293 ps and those of
``u_pipe2`` and ``u_pipe3`` at 260 ps, so the 33 ps between the two pairs
comes on top; the top's tree must balance its four partition pins.

==========  =======  ===========  ===========  ===========
Level       Flops    Min (ps)     Max (ps)     Skew (ps)
==========  =======  ===========  ===========  ===========
top         5,369    455.6        530.8        75.2
u_pipe0     3,749    483.8        568.6        84.8
u_pipe2     3,749    450.2        535.0        84.8
all         20,365   450.1        568.6        118.5
==========  =======  ===========  ===========  ===========

Other checks
============

The remaining checks gave the results below.

==================  ===========================================================  =======
Check               Figure                                                       Verdict
==================  ===========================================================  =======
SLVT share          top 11.55% of 47,918 cells, partitions 0%, block 3.14%       PASS
Utilization         partition 47.7% (46% within 2 points); channels 9.936 um,    PASS
                    empty; strip 6.480 um; 1,560 ports through strip buffers
IR drop, summed     VDD 1.00% + 6.51% = 7.51%, VSS 0.65% + 4.97% = 5.62%,       FAIL
                    against 3.0%
==================  ===========================================================  =======

The IR sum fails on the top's own drop (run top 06), whose supply pins lie
outside the partitions.
