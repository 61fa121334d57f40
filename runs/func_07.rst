.. ===========================================================================
.. func_07.rst : four RTL mends and the runs that show them
.. ===========================================================================

=====================================================
Run func 07: event order, grant rotation, ring output
=====================================================

Simulation of the delivered design under loads that the testbench had not
applied showed three serious defects and one minor one (design review cases
D1 to D4). Each was mended at its cause in commit e66a733, and each has a
directed run that fails on the RTL before it and passes after it.

Mends
=====

====  =================  =====================================================
Case  Unit               Change
====  =================  =====================================================
D1    ``qm_event``       Changed slices reported in rotation from the slice
                         after the last one reported, instead of lowest
                         first. A mask of the slices above the last one
                         replaces a comparator in the select.
D2    ``qm_grant_arb``   The pipes take turns, and each pipe's slices take
                         turns from that pipe's own last grant. One pointer
                         over all 128 nodes is replaced by a slice mask per
                         pipe and a pipe mask.
D3    ``qm_pipe_ring``   ``ring_out_valid`` held while the output register
                         is full, and the transfer taken from
                         ``ring_out_ready`` in its own cycle. The registered
                         copy of the ready and of the valid are gone.
D4    ``qm_top_ring``    The ring's reset, as seen in ``clk``, loads the
                         acknowledge bit from the synchronized request bit
                         and sets the error bit.
====  =================  =====================================================

Directed runs
=============

The top's bench allows twelve runs, so each new test follows the run of the
same subject and can also be selected alone. Each was run with sign-off's
bench on the RTL of commit 2bfb683 and on the mended RTL, at both levels'
design files. On the old RTL::

    fail run/test=wakeup: %Error: qm_event.sv:70: Assertion failed in qm_tb.dut.u_pipe3.u_sched.u_event.g_wakeup[29].no_lost_wakeup: 'assert' failed.
    fail run/test=ring_traffic: BENCH FAIL, after: CHECK FAILED at cycle 28340: ring_out_ready high one cycle in two, phase 0: 20 of 20 flits still in the ring after 200 ring cycles
    CHECK FAILED at cycle 37841: grant share, two nodes: node 79 backlogged without a dequeue for 571 cycles, at most 300 allowed
    CHECK FAILED at cycle 37841: grant share, two nodes: node 79 took 0.021 of pipe 2's dequeues beside node 92, 0.45 to 0.55 required
    CHECK FAILED at cycle 43598: grant share, shaped node: node 79 sent 17 packets, 125 at its shaped rate, 0.7 to 1.0 of it required
    CHECK FAILED at cycle 68419: grant share, all nodes: node 62 backlogged without a dequeue for 416 cycles, at most 300 allowed

With the assertion taken out of the old RTL, ``event_order`` still fails at
the ports: slices 26 to 31 waited 267 to 281 cycles for a dequeue against
its limit of 128. On the mended RTL::

    event order: longest wait of a backlogged slice for a dequeue 39 cycles (slice 16)
    grant share, two nodes: node 56 2289, node 79 560, node 92 560 dequeues in 4000 cycles
    grant share, shaped node: node 79 sent 0.832 of its shaped rate
    grant share, all nodes: longest wait of a backlogged node 143 cycles (node 23)

and every ``ring_ready`` pattern (ready one cycle in two in either phase,
one in four, and 30% at random) delivered all 20 flits, the slowest after
18 to 44 ring cycles. With only the mended ``qm_event`` and
``qm_pipe_ring`` on the old RTL, ``event_order`` and ``ring_ready`` pass,
so those runs see those two mends and not the arbiter's.
``grant_share`` failed on the old RTL and passed on the mended one for each
of 12 seeds.

Four-state run
==============

The top's four-state bench now writes and reads back a node cost over the
ring before its traffic and reads it again during traffic, with 32
descriptors a pipe spread over one turn of the wheel. ``make
xsim-top-generic`` synthesizes both levels to generic gates and runs it in
Icarus (commit cadffe9). On the RTL of commit 2bfb683::

    UNKNOWN at 1480.000 ns: ring_in_ready = 000000000000000X
    TRAFFIC read of 0000 at target 0: xxxxxxxx, error x, expected 00000014
    OUTPUT p0_desc_ready   checked 9870  unknown 8774
    OUTPUT ring_out_valid  checked 1158  unknown 1026
    FAIL XSIM FAIL: 54190 unknown output samples

On the mended RTL the run passes, with both reads returning 0x14 without
error and all 32 descriptors of each pipe enqueued, dequeued and charged.
The old RTL with only the mended ``qm_top_ring`` passes too.
``xsim-top-generic-fails`` leaves the acknowledge register's D open and must
see ``ring_in_ready`` unknown, which it does. The runs took 155 s and 239 s
at one thread. On the old RTL the generic netlist fails even without the
register access, because the synthesized acknowledge stays unknown through
the reset. The routed netlists have not been run with the new bench.

Function checks
===============

``make ci-function CI_JOBS=8`` at commit 1ced688 (``signoff run --only
lock,design,bench,mutants,coverage`` at both levels):

=========  ===================  ===================  =====================  ====================
Level      Verdict              Mutants / control    Lines                  Branches
=========  ===================  ===================  =====================  ====================
qm_pipe    5 passed (PARTIAL)   29 of 30 / 20 of 20  615 of 619 (99.4%)     294 of 296 (99.3%)
qm_top     5 passed (PARTIAL)   28 of 30 / 19 of 20  1109 of 1113 (99.6%)   491 of 493 (99.6%)
=========  ===================  ===================  =====================  ====================

The survivors are those of run func 06 (2, 23 and 97 at the top, 24 in the
partition), argued in the specification's verification section. Mutants in
the changed units were caught: the event select's slice bit (by
``zero_weight`` and ``ring_traffic``), the arbiter's slice pick (by
``core_reset``) and the ring node's in-take (by ``collide``). The bench
figures are unchanged apart from two new ones, ``bench_event_order_wait_max``
= 39 and ``bench_grant_share_wait_max`` = 143. All twelve runs take 67 to 70
s, over the 40 s after which sign-off notes that gatesim and mutants slow.

Not checked
===========

The shaped node of ``grant_share`` sends about 0.82 of its rate at a cost
of 512 and about 0.55 at a cost of 128, on the mended RTL too, because
the cycles from its becoming due to its first charge are not waited for.
The QM Block Interface (section 6.3) states this, and no requirement sets
the shaper's accuracy. The last phase of ``grant_share`` returns lengths
after 60 cycles, beyond the bench's usual 48, since below that no pipe
reaches its charge limit while all four are due.
