.. ===========================================================================
.. func_03.rst : tests for the surviving mutants of the top
.. ===========================================================================

=====================================================
Run func 03: WDRR pointer tests for the top's mutants
=====================================================

At commit 45adfd6, ``signoff run signoff/qm_top.toml --only
lock,design,bench,mutants,coverage`` passed with three survivors of the 30
mutants drawn over all modules and four of the 20 drawn in control logic::

    PASS  mutants      2 of 2 items passed, 1062 s
            note: survivor 2 (all): rtl/qm_pipe_config.sv:160: u_pipe1.u_config.access_step[0] stuck at 1 in 'STEP_FINISH: begin', ...
            note: survivor 11 (all): rtl/qm_wdrr.sv:72: u_pipe0.u_sched.u_wdrr.grant_valid stuck at 1 in 'grant_valid && found', ...
            note: survivor 23 (all): rtl/qm_top_ring.sv:175: '!serving' inverted, in the logic of u_ring.config_valid
            note: survivor 90 (control): rtl/qm_wdrr.sv:71: bit 1 of the value after 'pointer[s] <= pick;' stuck at 1 in 'pointer[s] <= 3'd0;', ...
            note: survivor 91 (control): rtl/qm_wdrr.sv:75: bit 1 of 'pointer[s] + 3'd1' stuck at 1 in 'pointer[s] <= pointer[s] + 3'd1;', ...
            note: survivor 97 (control): rtl/qm_pipe_config.sv:258: 'sweep_row == 8'(i)' stuck at 1, in the logic of u_pipe2.u_config.gen_short[14].entry_load
            note: survivor 102 (control): rtl/qm_wdrr.sv:75: bit 1 of 'pointer[s] + 3'd1' stuck at 1, in the logic of u_pipe0.u_sched.u_wdrr.pointer

The pointer loop of ``qm_wdrr`` is unrolled per slice, so each WDRR
mutant sits in one slice of one pipe. In the mutated netlist that the check
simulates, survivor 11 is on slice 21 of pipe 0, survivor 90 on slice 13 of
pipe 1, survivor 91 on slice 22 of pipe 3 and survivor 102 on slice 17 of
pipe 0. The new checks were built against that netlist
(``so_top_fn/mutants/mutated.v``, selected with ``+signoff_mutant``) in the
build folder, seen to fail on each of the four mutants and to pass with none
selected and on the RTL. No RTL changed.

Cause and fix
=============

*Pointer values, survivors 90, 91 and 102.* The WDRR order of the
``zero_weight`` run covers eleven slices, and in most of its picks more than
one pointer value leads to the same queue. Survivor 90 holds bit 1 of the
pointer of one slice high after reset, and survivors 91 and 102 set bit 1 of
the pointer after a refill's step. By the QM Block Interface, section 6.2, a
grant takes the first queue that can send at or after the pointer and sets
the pointer to it, and a refill moves the pointer on by one. A pick between
queues X - 1 and X, both able to send, therefore takes X only when the
pointer is exactly X, and any other value takes X - 1.

The ``core_reset`` run now ends with a phase that resets the core again and
works through every slice of every pipe together. Queues 0 and 1 of each
slice receive their first packets back to back, so the slice's first refill
covers both and moves the pointer from its reset value 0 to 1, and the first
grant must take queue 1. The WDRR model refills at the first enqueue it
sees, so these two picks are listed rather than modelled. From pointer X
(1 to 6) queue X + 1, not yet refilled, receives a packet alone, which
refills it and moves the pointer to X + 1, and queue X then receives one.
The next grant must take X + 1. The held-length scheme of the earlier WDRR
runs lets one grant through each pipe at a time. On the mutated netlist::

    CHECK FAILED at cycle 118215: pipe 1 slice 13 dequeue of queue select 0, expected 1
    CHECK FAILED at cycle 118289: pipe 3 slice 22 dequeue of queue select 0, expected 1
    CHECK FAILED at cycle 118248: pipe 0 slice 17 dequeue of queue select 0, expected 1

(survivors 90, 91 and 102, each followed by the WDRR model's failures at
later pointers of the same slice).

*Grant to another pipe, survivor 11.* With ``grant_valid`` stuck in the
pointer's enable, the pointer of slice 21 in pipe 0 moves to the first queue
that can send whenever the pipe's grant register names slice 21. That
register is loaded every cycle with the slice of the top's pick for any
pipe, so a grant to slice 21 of another pipe moves it. Only a grant to the
pipe may set the pointer (section 6.2). The phase now ends with two rounds.
In each, every slice of every pipe is left with its pointer on an empty
queue and one other queue backlogged, and the pipes are then granted in
turn. Just before its own grants, each pipe's queue at the pointer receives
a packet, which its first grant must take. Pipe 0 goes first in one round
and last in the other, so in one round every pipe has seen grants to each
of its slices in other pipes. On the mutated netlist::

    CHECK FAILED at cycle 131139: pipe 0 WDRR dequeue of queue select 6, expected 3, slice 21 pointer 3: ...

*Survivors 2, 97 and 23.* These change nothing that a check written from
the documents can see, and the reasons are given in the QM Block
Specification, section 11.2. Survivor 2 sends the access sequence of
``qm_pipe_config`` through the unused step 7 for one cycle after the
acknowledge, which no request can reach in time. Survivor 97 clears short
entry 14 at every row of the configuration sweep, during which no lookup
and no ring access to the table takes place. Survivor 23 starts each access
to a top register one ``clk`` cycle later and repeats its write once, which
moves its response by at most one ``ring_clk`` cycle. The copy of the bench
on the mutated netlist was not run with these three.

Results
=======

The mutants and figures before and after are listed below.

==========================================================  ====================  ========================
Check                                                       Before (45adfd6)      After (129801b)
==========================================================  ====================  ========================
Survivor 11, pointer moved by another pipe's grant          survived              caught, ``core_reset``
Survivor 90, pointer bit 1 held high                        survived              caught, ``core_reset``
Survivors 91 and 102, bit 1 of the refill step held high    survived              caught, ``core_reset``
Survivors 2, 97 and 23                                      survived              survived, no check can
                                                                                  see them
``qm_top`` mutants, all                                     27 of 30              28 of 30
``qm_top`` mutants, control                                 16 of 20              19 of 20
``qm_top`` coverage, lines and branches                     1,085 of 1,089, 462   1,085 of 1,089, 462
                                                            of 464                of 464
``qm_pipe`` mutants, all and control                        29 of 30, 20 of 20    29 of 30, 20 of 20
``qm_pipe`` coverage, lines and branches                    596 of 600, 277 of    596 of 600, 277 of
                                                            279                   279
Wall time of the twelve runs, ``qm_top`` bench              32.2 s                28.7 s
Wall time of the twelve runs, ``qm_pipe`` bench             30.5 s                37.3 s
``core_reset`` alone, both benches on one machine load      139 us, 3.1 s         155 us, 3.9 s
==========================================================  ====================  ========================

The wall times of the sign-off runs move with the load of the machine more
than with the bench. The ``match`` run alone took 17.1 s in the top's run
and 22.8 s in the partition's, against 2.5 s of simulated time that did not
change. Run one after the other on the same load, the old and the new
``core_reset`` differ by 0.85 s. The partition's 37.3 s is within the
budget of 40 s, with less margin than before.

The after columns come from the commands below, on commit 129801b::

    signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j 3
    PASS  mutants      2 of 2 items passed, 960 s
            note: survivor 2 (all): rtl/qm_pipe_config.sv:160: u_pipe1.u_config.access_step[0] stuck at 1 ...
            note: survivor 23 (all): rtl/qm_top_ring.sv:175: '!serving' inverted, in the logic of u_ring.config_valid
            note: survivor 97 (control): rtl/qm_pipe_config.sv:258: 'sweep_row == 8'(i)' stuck at 1, ...
    SIGNOFF PARTIAL qm_top (not signed off): 5 passed; not run: gatesim, ...

    signoff run signoff/qm_pipe.toml --only lock,design,bench,mutants,coverage -j 3
    PASS  mutants      2 of 2 items passed, 493 s
            note: survivor 24 (all): rtl/qm_deficit.sv:293: u_sched.u_deficit.request[2] stuck at 1 in '|request', ...
    SIGNOFF PARTIAL qm_pipe (not signed off): 5 passed; not run: gatesim, ...

The partition's draw has three mutants in ``qm_wdrr``'s pointers (93, 94
and 106), which ``zero_weight`` caught before and still catches, so its
scores do not change.

Not checked
===========

- The pointer phase checks the step of a refill from pointers 0 to 6. A
  refill from pointer 7 needs queue 0 unrefilled, which the first refill
  has already used. Every single-bit change of the step's value is still
  met at one of the seven.
- Reading ``qm_top_ring``, a write whose acknowledge meets the first cycle
  of a core reset has already been stored and is answered with ``error``,
  which section 2.2 of the QM Block Specification does not allow (it
  requires such an access to write nothing). No run makes this case, and
  the RTL was not changed.
- The gate-level runs were not repeated with the new phase, and the new
  ``core_reset`` was run from seed 1 only.
