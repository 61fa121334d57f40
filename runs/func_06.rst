.. ===========================================================================
.. func_06.rst : refills in rotation (design review case C7)
.. ===========================================================================

=================================================
Run func 06: refills in rotation (review case C7)
=================================================

Run func 05 found that ``qm_refill`` took the lowest waiting slice, so that
under steady load with one long-packet queue per slice the four to six
highest slices of each pipe got no dequeue in 20,000 cycles (design review
case C7, serious). This run changes the refill order and measures it.

Change
======

``qm_refill`` keeps the last slice it refilled (31 after reset) and takes
the lowest waiting slice above it, or the lowest waiting slice when none
lies above it (QM Block Specification, section 3.5). The round itself, the
pointer move and the refill mask are unchanged. Commit b6b4b92.

Directed run
============

The top's bench was built with Verilator on the changed RTL, with the
node-state check bound in as ``make check-node-state`` builds it, and
``+test=refill_load`` was run from seeds 1 to 3 (commit b6b4b92, build
folder, not committed):

===========================================  ============  ==================
Phase                                        Grants/cycle  Longest wait
===========================================  ============  ==================
Eight queues a slice, 64 to 16,383 bytes,    1.000         127 cycles
sources at 50%
One queue a slice, 16,383 bytes, sources     0.981 to      250 to 268 cycles
at 50%                                       0.982
One queue a slice, 16,383 bytes, sources     0.788 to      116 to 174 cycles
at 20%                                       0.800
===========================================  ============  ==================

Lowest first, the second phase had starved slices 26 to 31 for the whole
window of 20,000 cycles (run func 05). In rotation the wait is even over
the slices (seed 1)::

    refill load, one queue a slice, 16,383 bytes, sources at 50%: longest wait by slice: 267 267 267 267 267 247 248 236 248 249 240 249 166 248 249 250 250 248 248 243 244 248 250 243 258 257 257 264 265 266 266 266

The other eleven runs of the bench passed from seed 1 on the same build,
with the node-state assertion silent.

In sign-off's bench
===================

Listed as a thirteenth run, ``refill_load`` failed sign-off's design
check, which allows twelve runs::

    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 13 runs (at most 12)

The refill load now follows the workload in the ``workload`` run (commit
f464e35), and it stays selectable alone. Its figure
``bench_refill_load_wait_max`` gave the last phase's wait at first (157
cycles where the second phase had 264); from commit 6d7aa6c it is the
longest over the three phases.

Function checks
===============

``signoff run signoff/qm_pipe.toml --only lock,design,bench,mutants,coverage
-j 3`` at commit f464e35 and the same on ``signoff/qm_top.toml`` at -j 4 at
commit 6d7aa6c:

=========  ===================  ===================  ====================  ====================
Level      Verdict              Mutants / control    Lines                 Branches
=========  ===================  ===================  ====================  ====================
qm_pipe    5 passed (PARTIAL)   29 of 30 / 20 of 20  616 of 620 (99.4%)    290 of 292 (99.3%)
qm_top     5 passed (PARTIAL)   28 of 30 / 19 of 20  1121 of 1125 (99.6%)  483 of 485 (99.6%)
=========  ===================  ===================  ====================  ====================

The top's run gave ``bench_refill_load_wait_max=264``.
The survivors are those of run func 05 (2, 23 and 97 at the top, 24 in
the partition), whose reasons stand in the specification's verification
section; the new rotation added none. ``make check-node-state`` passed its
twelve runs on commit f464e35.
