.. ===========================================================================
.. eco_04_strict_priority_points.rst : eco1 joined at its points of change
.. ===========================================================================

=====================================================================
Run eco 04: strict priority joined at its points of change
=====================================================================

Run eco 01 copied 1,870 cells for ``eco1``, because the revised event and
pick logic share no net with the frozen ones after the sendable condition
and the pick. This run keeps the frozen logic and adds only what differs
(``flow/scripts/eco1_points.tcl``, from commit 54d0f3e), on the routed
partition of run pipe 12 at four threads. The patched RTL synthesized to
28,765 cells. Three joins make the change:

=========================  =======================================================  =====
Point                      Join                                                     Cells
=========================  =======================================================  =====
Event terms                Each of the 128 AO33 cells that sums the sendable         128
                           terms of two queues takes an AO333 in its first term,
                           which adds both queues' backlog at weight 0
Pick                       A decode of the grant slice selects the backlogged        ~180
                           zero-weight queues of the granted slice; the lowest
                           replaces the frozen pick at its three root nets, found
                           by their words with the grant valid and out of reset
Pointer and response       The pointer logic reads the grant as not valid on a       ~6
                           zero-weight grant (23 pins, one shared AND2 copied);
                           the response's found takes the zero-weight found
=========================  =======================================================  =====

Before anything is placed, every endpoint of the edited database is
compared with the revised netlist on 4,096 random patterns::

    qm: 128 event sums take the zero-weight backlog
    qm: pick bit 0 at u_sched/u_wdrr/_2192_, 5 loads
    qm: pick bit 1 at u_sched/read_row\[0\], 1 loads
    qm: pick bit 2 at u_sched/read_row\[1\], 6 loads
    qm: pointer valid at 23 pins, 1 shared gates copied
    qm: 314 cells added at the points of change
    qm: all 5137 endpoints match the revised netlist on 4096 random patterns

First route
-----------

With the new cells placed the worst setup slack was -455.33 ps (new nets
without wire). Setup repair resized 124 cells, hold repair added 36
buffers, and 1,423 nets were routed again, clean after eight passes (5,583,
1,913, 1,614, 199, 38, 3, 3 and 0) in 49 minutes::

    qm: eco1 counts: 350 cells added, 56 moved, 93 resized, 0 removed, 1423 nets rerouted, 143 endpoints changed, 0 new registers

That is 406 cells added or moved against the limit of 847. The routed
repair swapped 348 cells, and 12 pointer endpoints still missed setup in
``func`` (worst -5.47 ps, ``pointer[48]``), on the path from
``grant_slice_pin[0]`` through a deep BUFx2 branch of its buffer tree, the
decode, the zero-weight found, its inverter and an AND2 with 20 loads.

``signoff run signoff/qm_pipe_eco1.toml --only equiv,frozen,goals`` on that
database::

    FAIL  equiv        4 of 6 items passed, 55 s
            fail registers: 27 of 3872 registers' next states differ from the synthesised netlist: event_data[0], event_data[1], event_data[2], event_data[3], event_data[4] and 22 more
            fail macros: 4 of 927 macro inputs differ from the synthesised netlist: u_sched.u_queue_state.u_qs_enq_b.u_macro/raddr_in[0], ...

The points were the event of slices 19 to 31, the pointer of slice 19, the
response and the read row. The zero-weight flag of queue 152 (slice 19) had
been taken from ``u_sched/u_queue_state/_1774_``, the enqueue stage's next
value of that flag, which has the flag's word but also reads
``enqueue_queue`` and ``enqueue_valid``; the response's reset input had been
taken from ``_189_``, a net with the word of ``core_reset_n`` that reads 801
sources. Random words cannot tell a rare term apart. The stage had failed at
its very end as well (``invalid command name "}"``), after the database was
written: OpenROAD reads a script as it runs it, and ``eco.tcl`` had been
changed by a commit during the route. The database was checked afterwards
(every net routed, every cell placed, no router marker).

Fix (commits bceb35d and abeec1a): register, decode and grant nets are taken
only where their cone reads exactly the register's sources, nearest the
register; the pointer's valid is a NOR of the grant's inverse and the
zero-weight found; the new pick's cells are of x2 to x4 drive. Run up to the
endpoint comparison, the edit still takes 314 cells, and the only endpoint
whose sources differ from the revised netlist is ``told[1]``, whose revised
cone reads six flags of other slices that its function does not need.

The directed runs (``make eco1-runs``) fail on the frozen RTL and pass on
the patched one::

    PASS eco1 frozen zero_weight +phase=ahead: fail (CHECK FAILED at cycle 14235: pipe 1 WDRR dequeue of queue select 6, expected 0, slice 22 pointer 1: ...)
    PASS eco1 frozen zero_weight +phase=alone: fail (CHECK FAILED at cycle 3703: weight 0 alone: pipe 0 queue 64 still holds 24 packets after 3000 cycles)
    PASS eco1 frozen zero_weight +phase=shares: fail (CHECK FAILED at cycle 5023: weight 0 shares: pipe 0 queue 36 of weight 0 was not served)
    PASS eco1 patched zero_weight +phase=ahead: pass
    PASS eco1 patched zero_weight +phase=alone: pass
    PASS eco1 patched zero_weight +phase=shares: pass

Second route
------------

The stage ran again with those commits (``eco.tcl`` as of 169a62a, whose
changes leave this path alone). With the new cells placed the worst setup
slack was -66.70 ps, against -455.33 ps in the first route. Hold repair
added 36 buffers, and the route was clean after eight passes (5,645, 1,941,
1,821, 215, and then 13 or fewer)::

    qm: eco1 counts: 350 cells added, 53 moved, 76 resized, 0 removed, 1426 nets rerouted, 143 endpoints changed, 0 new registers

The routed repair swapped 318 cells over four passes. The run did not pass
through the slew stage of commit 2d8e87d, which came later; sign-off found
no pin over the slew limit, so that stage has nothing to change here.

``signoff run signoff/qm_pipe_eco1.toml -j 4 --record`` on the final
database::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS qm_pipe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift on the final netlist passed (3,868 scan flops on eight
chains, the damaged netlist failing on chains 2 and 3), and ``make
eco1-views`` wrote the views.

The figures of the frozen partition and of both routes are compared below.

==========================  ===============  ====================  ==================
Figure                      Pipe 12          eco 04, first route   eco 04 (signoff)
==========================  ===============  ====================  ==================
Setup slack, SS, ``func``   +10.1 ps         -5.47 ps (own STA)    +1.7 ps
Hold slack, FF              +3.9 ps          not judged            +9.8 ps
Cells added, moved          0                350, 56               350, 53
Cells removed, resized      0                0, 93                 0, 381
Cell area                   4,209.3 um2      not judged            4,262.9 um2
Equivalence                 pass             31 points differ      pass
IR drop                     0.78%            not judged            0.79%
==========================  ===============  ====================  ==================

The 403 cells added or moved stand against the limit of 847. Not run: the
top's sign-off on these views.
