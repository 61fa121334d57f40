.. ===========================================================================
.. clean_02_make_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================================================
Runs clean 01 and clean 02: ``make signoff`` from a clean checkout
=====================================================================

Run clean 01
============

A clean clone with an empty ``build/`` was started at commit af0b78f and
taken forward to f4c72c4 and d8bf860 between its steps; those commits
changed only the revision stages and the sign-off graph. It rebuilt
``qm_pipe`` to GDS and its views, and ``signoff run signoff/qm_pipe.toml
--record`` gave SIGNOFF PASS with 27 passed (setup +8.5 ps, hold +2.5 ps,
power 71.66 mW, die 19,204 um2; the lock comparison was not applicable,
since that clone had no locked limits beside it). Its top routed clean in
detailed route, and its routed change (``5_6_eco``, 21 GB) was stopped
twice by the kernel's out-of-memory killer while both late changes'
partition routes (17 and 16 GB) ran beside it. The machine was then
restarted, which ended the run and emptied the build folder. Its logs went
with the build folder; the figures above are those read from its sign-off
output at the time.

Two changes followed: every heavy step (top routes, the late changes'
partition routes, top sign-offs and flat checks) holds one lock
(commit 83fb746), and a late change's partition waits for the frozen top's
build (commit f62d8e0).

Run clean 02
============

A clean clone of commit 78f890d, beside the locked limits, with
``build/`` a link to an empty folder. The first start (commit f62d8e0)
stopped in the partition's synthesis after two minutes::

    ERROR: TCL interpreter returned an error: Traceback (most recent call last):
      File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
    json.decoder.JSONDecodeError: Expecting ',' delimiter: line 128047 column 59 (char 4130935)

The log held two interleaved synthesis runs: under ``make signoff``'s job
server the flow's own make ran its synthesis recipe twice at once, and the
two wrote one memory report over each other. The flow's make now runs one
step at a time (``-j1``, commit 78f890d); the build folder was emptied and
the run started again at 12:25.

``qm_pipe``
-----------

The partition went from RTL to GDS and its views in 102 minutes at six
threads (clock tree stage 19 minutes, detailed route 63 minutes), and::

    SIGNOFF PASS qm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run pipe 13 (commit 6d7aa6c) to the last
digit: setup +7.161 ps at SS, hold +3.827 ps at FF, IR drop 0.80%,
utilization 48.78%, clock skew 69.1 ps, latency 253.0 ps, slew 45.0 ps,
power 71.66 mW, die 127.008 x 151.200 um, 0 router and deck violations.

``qm_top``
----------

The top was built from synthesis on those views with the clock tree leaf
limit of 8 registers (run top 16's change). The clock tree stage
reported::

    qm_top: clock tree leaf limit 8 registers
    qm_top: partition pins at 314.3, 314.0, 314.7, 314.3 ps, partition registers 168.8 to 268.4 ps behind them
    qm_top: SS flat insertion on clk 482.8 to 583.0 ps, skew 100.3 ps
    qm_top: stage 4_1_cts written in 161 s

The partition figures in these lines are the clock-tree latency range of
the partition's timing model; the own flat check times both levels
together after routing.

The stages after the tree reported, at SS for setup and FF for hold with
the flow's own parasitics (placement before ``5_1_grt``, global route
after)::

    4_2_repair   worst slack max 10.44                               (1751 s)
    4_3_hold     1820 hold buffers; worst slack min 12.35            (3205 s)
    5_1_grt      overflow 0; partition pins 279.8 to 280.1 ps        (308 s)
    5_2_setup    -292.6 ps -> -37.2 ps, one endpoint left:
                 u_shaper/u_charge/decide_timely$_SDFF_PP0_/D        (628 s)
    5_3_hold     492 hold buffers; worst slack min -5.90              (827 s)

A separate global route of the ``5_3_hold`` database read that endpoint
at +20.2 ps, so the figure moves with each global route by tens of ps; the
routed stages repair setup and hold again. The detailed route
(``5_4_drt``) was running when this record was written.

Partition tree stage after commit 83f6c5e
=========================================

Commit 83f6c5e moves the partition's far-flop pass into a procedure
shared with the top. The partition's ``4_1_cts`` stage was run again with
it at six threads on run clean 02's placed database (``3_5_placed``):
every message matches run clean 02's, far-flop buffers included, up to
the last legalization, which mirrored 13,323 cells against 13,324 and
ended at an HPWL of 226,929.4 um against 226,929.6 um. The stage shows the
same variation from run to run without any change (226,929.9 against
226,929.6 um in run clean 01), so the database is not bit-identical and
the partition must be routed and signed off again with that commit.
