.. ===========================================================================
.. func_01.rst : gate-level starts and the refill grant test
.. ===========================================================================

==========================================================
Run func 01: gate-level simulation and a grant in a refill
==========================================================

Gate-level simulation of ``qm_pipe`` failed in run pipe 05. The run was
repeated with ``signoff run signoff/qm_pipe.toml --only gatesim`` on the
netlists of run pipe 04 (synthesized and final, from the RTL before the
refill mask of commit 2f704f8), with the top and pipes 1 to 3 as RTL. Every
item failed in the same way::

    OPEN  gatesim      0 of 24 items passed, 221 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: qm_wheel.sv:147: Assertion failed in qm_tb.dut.u_shaper.u_wheel

    [1000] %Error: qm_wheel.sv:147: Assertion failed in qm_tb.dut.u_shaper.u_wheel: 'assert' failed.

Cause
=====

The time in the message is in picoseconds, rounded to whole nanoseconds, so
``[1000]`` is the first ``clk`` edge at 588 ps and not 1,000 ns. Each run
stopped after 27 ms of wall time. The bench asserts both resets from time 0,
but the core reset reaches the logic only through the synchronizer and the
registers behind it (``core_reset_stage``, ``core_reset_n`` and
``pipe_core_reset_n`` in ``qm_top``, and the pin register in ``qm_pipe``),
which have no reset of their own. On the first three edges they hold their
start values, as the QM Block Interface, section 2.1, allows. With a start
value of 1 the shaper is out of reset with random state, and its assertions,
which are gated by ``rst_n`` alone, judge that state. The wheel assertion is
simply the first one evaluated.

The same happens in RTL. The bench built with ``--x-initial unique`` and run
with ``+verilator+rand+reset+2`` (seeds 1 to 3) or ``+verilator+rand+reset+1``
stops on the same edge in all twelve runs, on ``no_lost_wakeup`` in
``qm_event``, because the partition RTL carries assertions that its netlist
does not. Neither suspected cause was involved. The wheel is swept by the core
reset alone, and a ring-reset sweep only stops new charges, so a charge in
flight when it starts inserts normally.

Fix
===

The design is not at fault, because nothing the logic does on those edges
outlasts the reset, which is then held for at least 17 edges and is followed
by the sweeps. The bench now turns the RTL assertions off at time 0 and on
again in ``power_up`` once both resets have been held for 20 ns. No RTL
changed, at either level.

With the assertions waiting, random starts showed two faults of the bench.

- ``ring_live`` could be set during power-up from a start value of
  ``ring_in_ready``, before the ring reset had acted, so a random
  ``ring_out_valid`` was taken as a response (workload, seed 9). It is now
  cleared by ``power_up`` and set there, or by a ring reset during a run.
- The workload's starvation check failed at 6 of seeds 1 to 15 from a zero
  start too, and the gate-level runs use seeds 2 and 3. From a cold start every
  queue's first weight update and every slice's first refill are pending
  together. Refills wait for weight updates and take the lowest waiting slice
  first (QM Block Specification, section 3.5), so slices 16 and 17 waited
  about 400 cycles for their first dequeue, against a limit of 400. The limit
  is 800 during the warm-up and stays 400 in the measured window.

Refill grant test
=================

The late change to the pick (commit 2f704f8) had no test that reached it at
the bench's own seed. The ``late_charge`` run now ends with a directed phase,
which also runs alone as ``+test=refill_grant``. In each of seven trials, on
a fresh slice in all four pipes, queue A (select 0) is left at a deficit of 1
with sixteen dequeues uncharged and queue B (select 1 to 7 by trial) is
backlogged at 0. The oldest length is then
returned on all four pipes in one cycle. It leaves the slice waiting, and the
top takes the four charges one a cycle, so the second pipe's grant reaches G2
one cycle after the first refill write is seen and before the second. The
bench counts the trials in which two or more pipes meet that state by its own
WDRR model, and fails the run if fewer than seven do. The expected order (B,
not A) is the reference model's, which ``model/test_model.py`` now checks for
the same trial.

The count was checked against the grants inside the pipe in a separate build
that probed ``qm_sched``, on the first version of the phase (six trials, B at
select 3). One grant per trial reached pipe 1 between the two writes, and none
reached another pipe. On a copy of the RTL with the three
files of the fix taken back to commit 2f704f8's parent, the run fails once per
trial::

    CHECK FAILED at cycle 6272: pipe 1 WDRR dequeue of queue select 0, expected 1,
    slice 8 pointer 1: q0 1/w1/8385 q1 1/w1/16384 q2 0/w0/0 q3 0/w0/0 ...
    grants that met a refill between its first and second write: 7 in 7 trials

A copy of the bench without queue B's packet fails the count, as it should
(``only 0 of 6 trials sent a grant into a refill``, with six trials then).
The first version of the phase used select 3 for B in every trial, and a
mutant that inverts bit 5 of the refill mask in ``qm_sched`` survived it.
B now takes each select from 1 to 7.

Results
=======

The results before and after are listed below.

=======================================================  =====================  =====================
Check                                                    Before                 After
=======================================================  =====================  =====================
``gatesim`` of ``qm_pipe``, 12 runs on two netlists      0 of 24 items          23 of 24 items
RTL runs from starts of seeds 1 to 3 and all ones        0 of 48                48 of 48
``workload``, seeds 1 to 15, zero start                  9 of 15                15 of 15
``refill_grant`` on the RTL without the refill mask      not run                fails, 7 of 7 trials
``refill_grant`` on the RTL                              not run                passes, 7 meetings
=======================================================  =====================  =====================

Function checks
===============

``signoff run signoff/qm_pipe.toml --only lock,design,bench,mutants,coverage``
passed with the six-trial version of the refill phase: coverage 99.3% of lines
(596 of 600) and 99.3% of branches (277 of 279), mutants 26 of 30 and 20 of
20, the same scores as before. The survivors are the refill-mask bit above, a
lost reset of ``response_found`` and of the positive flags, and the deficit
macro's read enable. The run of the seven-trial version, and the same checks
of ``qm_top``, had not ended when this record was written.

Gate-level runs
===============

In the gate-level runs all four pipes are netlists. With the assertions
waiting and before the refill phase was added, all 24 items passed. With the
refill phase, the synthesized netlist, which has the refill mask, passes all
twelve runs. The final netlist of run pipe 04 predates the mask and fails
``late_charge`` from every start, once in each of the seven trials, in the
same way as the RTL without the mask::

    FAIL  gatesim      23 of 24 items passed, 1128 s
            fail final/test=late_charge: fails from seed1, seed2, seed3, ones
    CHECK FAILED at cycle 26000: pipe 1 WDRR dequeue of queue select 0, expected 1, ...

This miss stands in the pending list until the partition is routed again
from the present RTL.

Not checked
===========

The refill order that delays the highest slices at a cold start also applies
under load, and no run measures how long a high slice can wait while lower
slices refill often.
