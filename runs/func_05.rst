.. ===========================================================================
.. func_05.rst : shaper node-state assertion and refills under load
.. ===========================================================================

===================================================================
Run func 05: the shaper's node-state assertion, refills under load
===================================================================

This run adds the node-state assertion of design review case S1 and
measures the wait of design review case C7 under steady load. No RTL that
synthesis reads was changed. Every mutated copy named below was made in the
build folder and never committed.

Node-state assertion
====================

``qm_shaper_node_check`` is bound into ``qm_shaper``. In every cycle after
the wheel sweep it counts the places of each node: the C7 insert, the
unmarked wheel rows, the expiry vector in the cycle after a row is read,
the re-insert flag, and re-inserts in the issue register and in C2 to C6.
A waiting node must have exactly one place and a free node none. The wheel
rows are copied from the write ports of both bitmap macros, because the
mutants and equivalence checks read the macro as a black box. The file
lies in ``rtl/checks``, outside the files that synthesis reads.

The assertion runs in RTL simulation only. The table below gives where it
can be read.

=================================  ========  ===================================================
Check                              Carries   Reason
=================================  ========  ===================================================
``qm_top`` bench and coverage      no        Listed with the top's RTL files, it stopped the rtl
                                             check of run top 10 (references across kept
                                             hierarchy); ``make check-node-state`` carries it
``qm_top`` mutants                 no        Yosys reads the RTL without assertions, and the
                                             checker is then removed as unused
``qm_top`` gate-level runs         no        The netlist replaces the RTL and keeps none of the
                                             names the checker reads
``qm_pipe`` bench                  no        The top is testbench code there, and the design
                                             check refuses a ``bind`` in a testbench
Late-change configurations         no        They name the flow's patched copy of the sources,
                                             which is not remade when ``rtl/checks`` changes
=================================  ========  ===================================================

Listed as a testbench file of the top, the design check refused it::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 1 places where the bench reaches inside the design: rtl/checks/qm_shaper_node_check.sv:108 bind qm_shaper

The partition's testbench refused it in the same way (line 133, the same
``bind``), although there ``qm_shaper`` is testbench code and not part of
the design under test. Listed with the RTL files, the design check passes,
and Yosys reads the top with the mutants check's options and the macros as
black boxes to the same cells as without it.

The assertion was run on a copy of the RTL whose re-insert flag is set from
the debt flag as it stood before the cycle's decision
(``expire[n] && owing[n]`` in ``qm_shaper``). That is the split reading of
case S1, and it loses the re-insert of a node whose debt a decision of the
expiry cycle sets. The ``shaper`` run stops in its multi-pipe debt phase::

    [19462000] %Error: qm_shaper_node_check.sv:123: Assertion failed in qm_tb.dut.u_shaper.u_node_check: shaper node 112 waits with no wheel bit, insert, re-insert or re-insert flag

Built without the checker, the same copy runs on until the phase's stall
check fires about 294 cycles later::

    CHECK FAILED at cycle 16838: pipe 3 slice 16 backlogged without a dequeue for 300 cycles (4 dequeues so far)

On the RTL, every run of the top's bench passes with the assertion, in 32.3 s
for the twelve runs (``match`` alone 17.9 s). The twelve runs also pass
from seeds 2 and 3 with random start values
(``+verilator+rand+reset+2``), and the assertion stays silent.

Refills under steady load
=========================

The directed run ``refill_load`` gives every queue of every slice weight 1,
so one refill covers 16,384 bytes. Each phase runs 1,000 cycles of warm-up
and a window of 20,000 cycles from a core reset, which keeps the slice maps.
It records the longest time that a backlogged slice waits for a dequeue,
counted from its last dequeue or from the enqueue that made it backlogged,
and the longest wait for the first dequeue after such an enqueue. The
figures of seeds 1 to 3 are listed below.

===========================================  ============  ==================  =====================
Phase                                        Grants/cycle  Longest wait        Longest first wait
===========================================  ============  ==================  =====================
Eight queues a slice, 64 to 16,383 bytes,    1.000         127 cycles          42 to 127 cycles
sources at 50%
One queue a slice, 16,383 bytes, sources     0.98          20,000 (the whole   98 to 128 cycles
at 50%                                                     window)
One queue a slice, 16,383 bytes, sources     0.79          294 to 348 cycles   295 to 349 cycles
at 20%
===========================================  ============  ==================  =====================

With eight queues a slice the round robin over 128 nodes sets the wait for
every slice. With one queue a slice at 50%, the wait grows with the slice
number, and the highest slices are starved (seed 1)::

    refill load, one queue a slice, 16,383 bytes, sources at 50%: longest wait by slice: 141 138 111 111 111 111 115 115 117 111 116 135 167 280 352 672 862 1980 4359 5139 10700 18467 18732 18825 19016 19313 19629 19847 20000 20000 20000 20000

The run fails on it::

    CHECK FAILED at cycle 107724: refill load, one queue a slice, 16,383 bytes, sources at 50%: pipe 0 slice 28 backlogged without a dequeue for 20000 cycles, at most 400 allowed

Seeds 2 and 3 starve slices 28 to 31 and 26 to 31. A scratch probe bound
into ``qm_refill`` of a build-folder bench, not committed, counted the
refill rounds of that phase. Some slice of pipe 0 was waiting in 20,958 of
21,132 cycles. Pipe 0 started 5,518 rounds, about one every four cycles,
which is its share of the grants with one packet per round. Slices 0 to 12
took 286 to 319 rounds each and slices 28 to 31 took 6, 4, 4 and 3.

The cause is the refill order of section 3.5 of the QM Block Specification,
which takes the lowest waiting slice. A round takes about four cycles,
because the next slice waits until the last refill has passed W. Where a
round covers one packet, the refills of a pipe are busy in almost every
cycle, and a low slice comes back waiting after its grant, length return
and charge, a few tens of cycles later, ahead of every higher slice. The fix is a refill order that rotates
over the waiting slices. It changes ``qm_refill`` and was not made in this
run, because the partition and the top were being rebuilt from the RTL.
The run fails on the RTL and stays in the testbench, and the miss is listed
in ``signoff/pending``. Design review case C7 is now serious.

Results
=======

The function checks of both levels were run at commit d560562 with the
commands below, side by side::

    signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage --out build/so_fn_top5 -j 2
    signoff run signoff/qm_pipe.toml --only lock,design,bench,mutants,coverage --out build/so_fn_pipe5 -j 1

The top's coverage leaves out the checker, whose failure messages are
reached only by a fault of the shaper::

    PASS  coverage     4 of 4 items passed, 381 s
            note: 17 of 712 points left out, in qm_shaper_node_check: assertion bound into the shaper for RTL simulation, not synthesized; its failure messages are reached only by a fault of the shaper

Both levels kept their scores. The survivors are 2, 23 and 97 at the top
and 24 in the partition, those of run func 04, whose reasons stand in the
QM Block Specification, section 11.2. The top counts two more lines and
two more branches, all covered, and the four lines and two branches not
covered at either level are still the deficit's saturation. The figures
before and after are listed below.

=========================================  ==========================  ==========================
Check                                      Run func 04 (7371b1d)       Run func 05 (d560562)
=========================================  ==========================  ==========================
``qm_top`` mutants, all                    28 of 30                    28 of 30
``qm_top`` mutants, control                19 of 20                    19 of 20
``qm_top`` coverage, lines                 1,107 of 1,111              1,109 of 1,113
``qm_top`` coverage, branches              474 of 476                  476 of 478
``qm_pipe`` mutants, all                   29 of 30                    29 of 30
``qm_pipe`` mutants, control               20 of 20                    20 of 20
``qm_pipe`` coverage, lines                604 of 608                  604 of 608
``qm_pipe`` coverage, branches             283 of 285                  283 of 285
Twelve runs, ``qm_top`` bench              37.5 s                      32.3 s
=========================================  ==========================  ==========================

The mutants checks took 1,382 s at the top and 1,199 s in the partition,
with the machine's load between 11 and 15.

Not checked
===========

- The gate-level runs were not repeated. The testbench change adds a run
  outside the sign-off list only.
- ``refill_load`` was run from seeds 1 to 3, and only its figures are
  given. The refill order was not changed or tried.
- The node-state assertion was seen to fail on one mutated copy only.
