.. ===========================================================================
.. func_02.rst : tests for the surviving mutants of the partition
.. ===========================================================================

=====================================================
Run func 02: tests for four surviving mutants
=====================================================

At commit 216edf8, ``signoff run signoff/qm_pipe.toml --only
lock,design,bench,mutants,coverage`` passed with four survivors of the 30
mutants drawn over all modules::

    PASS  mutants      2 of 2 items passed, 409 s
            note: survivor 9 (all): rtl/qm_sched.sv:193: bit 5 of '~{8{refilling[s]}}' inverted, ...
            note: survivor 15 (all): rtl/qm_wdrr.sv:84: u_sched.u_deficit.rst_n stuck at 1 in 'if (!rst_n) begin', ...
            note: survivor 19 (all): rtl/qm_deficit.sv:312: core_reset_n stuck at 1 in 'positive[q] <= 1'b0;', ...
            note: survivor 24 (all): rtl/qm_deficit.sv:293: u_sched.u_deficit.request[2] stuck at 1 in '|request', ...

The mutated netlist that the check simulates places survivor 9 on slice 13
(queue 109) and survivor 19 on queue 60 (slice 7, select 4). Each of the
first three was copied by hand into the RTL of a bench build in the build
folder, and each new check below was seen to fail on that copy and to pass
on the RTL. No RTL changed.

Cause and fix
=============

*Survivor 9, refill mask.* With bit 5 inverted, queue select 5 of slice 13
is hidden from the pick except while its slice is in refill, so a queue
that can send is never served (QM Block Interface, section 6.2). No run
sent a packet to queue 109. The ``core_reset`` run now writes an identity
class map for all 32 slices and puts two packets in every queue, all of
which must be dequeued. Two are needed because the mutant can take one
packet of the hidden queue during a refill of its slice, but the queue then
stays positive, so the slice is not refilled again and the second packet
stays. On the mutated copy::

    CHECK FAILED at cycle 108286: every queue: pipe 0 queue 109 still holds 2 packets after 8000 cycles

*Survivor 15, reset of* ``response_found``. A grant in G2 in the first reset
cycle of the pipe then makes a dequeue in the second, which moves the tag
counter after the expected tag was loaded from it. A reset of exactly two
cycles, which is what a pulse on ``rst_n`` shorter than one period gives,
ends with the pipe expecting a length that is not outstanding, so every
later length is dropped (QM Block Specification, section 3.6). A longer
reset loads the expected tag again, and the short pulses of
``short_reset`` came without traffic. That run now pulses ``rst_n`` three
times in mid-traffic on eight slices per pipe, drains, and requires no
dropped length. In a build with a probe in ``qm_wdrr`` each pulse met a
grant in G2, in pipes 3, 1 and 0. On the mutated copy::

    CHECK FAILED at cycle 46903: short rst_n pulse in traffic: pipe 0 status 00000010 error 0, expected no dropped length

The first version of this phase failed on the RTL, in the top's mutants
check without a mutant::

    CHECK FAILED at cycle 41605: pipe 1 enqueue command 140 cycles after its descriptor

The bench counted a descriptor as lost only while ``rst_n`` was low. After a
pulse shorter than a period it scored the descriptors of the next three
edges, which the pipe loses with its traffic state (QM Block Interface,
section 2.1). The bench now counts the edges from the assertion of
``rst_n``, whether or not the pulse has ended.

*Survivor 19, reset of the positive flags.* The ``zero_weight`` run already
left queue 60 positive at a core reset. The flag is stale only until the
queue's first enqueue after the reset, whose weight update writes the swept
deficit in W, four cycles after D5 (QM Block Specification, section 3.5),
so only a pick in those four cycles can take the queue. A first version of
the new phase, which checked the WDRR order of all eight selects of every
slice after the reset, passed on the mutated copy for that reason and was
replaced before it was committed. After the queues are served, ``core_reset``
now resets the core again and runs 64 trials per pipe, two per slice, each
with another target select B in each pipe, so that every queue of every
slice is a target in one of the four pipes. Select B - 1 is dequeued, which
leaves the pointer ahead of B, and B - 2 is refilled. The grant is then
timed from delays measured on B - 1 so that its dequeue command leaves 1 to
4 cycles after B's enqueue command, and the WDRR model requires it to take
B - 2. The run counts the trials that meet this window and fails if any
does not. On the RTL all 64 trials of each pipe met it. On the mutated
copy::

    CHECK FAILED at cycle 111866: pipe 2 WDRR dequeue of queue select 4, expected 2, slice 7 pointer 3: ...

*Survivor 24, read enable of* ``u_qs_deficit``. This mutant changes no
output, and no test was added for it. It holds the macro's read enable high.
In a cycle t without a request, the RTL leaves the enable low and the
macro's output keeps its word, while the mutant reads the row of
``refill_queue``. The read word is used only in the M stage, through
``write_word``, which loads only when ``modify_valid`` is high in cycle t + 1,
and ``modify_valid`` in t + 1 is the request of cycle t. In every cycle in
which the word is used, both read the same row on the edge before, and in
every other cycle the differing word reaches no flop. The check's rule for
reads that no output uses did not set this one aside. The copy with the
enable held high passed all twelve runs.

Results
=======

The mutants and figures before and after are listed below.

==========================================================  ====================  ========================
Check                                                       Before (216edf8)      After (45adfd6)
==========================================================  ====================  ========================
Survivor 9, refill mask bit of queue 109                    survived              caught, ``core_reset``
Survivor 15, reset of ``response_found``                    survived              caught, ``short_reset``
Survivor 19, reset of the positive flag of queue 60         survived              caught, ``core_reset``
Survivor 24, read enable of ``u_qs_deficit``                survived              survived, changes no
                                                                                  output
``qm_pipe`` mutants, all                                    26 of 30              29 of 30
``qm_pipe`` mutants, control                                20 of 20              20 of 20
``qm_pipe`` coverage, lines and branches                    596 of 600, 277 of    596 of 600, 277 of
                                                            279                   279
``qm_top`` mutants, all and control                         26 of 30, 16 of 20    27 of 30, 16 of 20
``qm_top`` coverage, lines and branches                     1,085 of 1,089, 462   1,085 of 1,089, 462
                                                            of 464                of 464
Wall time of the twelve runs, ``qm_pipe`` bench             24.9 s                30.5 s
Wall time of the twelve runs, ``qm_top`` bench              26.4 s                32.2 s
==========================================================  ====================  ========================

The after columns come from the commands below, each on commit 45adfd6::

    signoff run signoff/qm_pipe.toml --only lock,design,bench,mutants,coverage -j 4
    PASS  mutants      2 of 2 items passed, 386 s
            note: survivor 24 (all): rtl/qm_deficit.sv:293: u_sched.u_deficit.request[2] stuck at 1 in '|request', ...
    SIGNOFF PARTIAL qm_pipe (not signed off): 5 passed; not run: gatesim, ...

    signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j 4
    PASS  mutants      2 of 2 items passed, 1062 s
            note: survivor 2 (all): rtl/qm_pipe_config.sv:160: u_pipe1.u_config.access_step[0] stuck at 1 ...
            note: survivor 11 (all): rtl/qm_wdrr.sv:72: u_pipe0.u_sched.u_wdrr.grant_valid stuck at 1 ...
            note: survivor 23 (all): rtl/qm_top_ring.sv:175: '!serving' inverted, ...
    SIGNOFF PARTIAL qm_top (not signed off): 5 passed; not run: gatesim, ...

The top's run before the change was made on a copy of commit 216edf8 and
left out the lock check. The short pulses in mid-traffic also catch the
top's survivor 26, a synchronizer stage of the core reset that is never
reset. The top's other survivors (2, 11 and 23, and 90, 91, 97 and 102 of
the control logic) are the same before and after and have no test yet.

Not checked
===========

- The positive-flag trials make each queue a target in one pipe only. The
  top draws its mutants per instance, so there a kept flag in one pipe is
  caught only for the quarter of the queues that this pipe targets.
- The trial's window rests on delays measured in the same trial. A change
  that moves the weight update or the grant path shows as a trial that
  misses its window, which fails the run.
- A pulse on ``ring_rst_n`` shorter than a period during ring traffic is
  still counted by the old rule, because no run makes one.
- The gate-level runs were not repeated with the new phases.
