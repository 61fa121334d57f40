.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

=====================================
QM Design Review
=====================================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Each finding below is stated with the
case that fails. Findings R1 to R14 come from that review, cases C1 to C5
from the review of the scheduling changes that followed, cases C6 and C7
from the testbench's WDRR order and stall checks, and cases S1 to S7 from
the review of the shaper's charge pipeline after the waiting flag was moved
to a register in C5 (QM Block Specification, section 4.3). That review worked
collisions through the new pipeline cycle by cycle from the requirements and
the changed section alone. Cases D1 to D5 come from simulation of the
delivered design under loads that the testbench had not applied, and from
the supply feed that the top's IR figure assumed. A finding is serious
when the case breaks a requirement or loses state, and minor otherwise. The
fixes are described in the QM Block Specification, cited by section. No
requirement was eased.

Testbench runs are those of the top-level testbench, selected with
``+test=NAME`` (QM Block Specification, section 11.1). The status column
gives the result of each covering run or check, with its commit or run.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 14 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - An enqueue (D5), a dequeue (G3) and a length return reach queues 24 and
       25, which share a row, in one cycle. A macro with one read and one
       write port loses an update, and a count of 4 is written back as 5 and
       as 3.
     - serious
     - Each queue-state macro has exactly one writer, the state is split by
       owner, occupancy is the difference of two counts, and shared bits are
       flops (section 3.3).
     - collide
     - Passed at commit 6127a55
   * - R2
     - With one grant in flight per node, all traffic in one slice (four
       nodes) gets 4 grants in 6 cycles, 567 M per second, under one per
       cycle. One queue per pipe waits for each length and gets about 77 M per
       second.
     - serious
     - Up to 4 grants in flight per node, dequeues that do not wait for
       earlier lengths, and charges applied when the length returns
       (sections 4.2 and 9.2).
     - workload, one_slice
     - Passed at commit 6127a55
   * - R3
     - Queue 24 empties in G3 while queue 25 of the same slice gets its first
       packet in D5. The top is told that the slice cannot send, no event
       follows, and slice 3 starves.
     - serious
     - Per-queue flags that merge the changes of a cycle, a copy in the pipe
       of what the top was told, and an event whenever they differ
       (section 3.7).
     - wakeup, assertion *no lost wakeup* (``qm_sched``)
     - Passed at commit 6127a55, assertion held
   * - R4
     - One hash index for all four ways leaves about 200 of 1,024 random
       locators without a place, and their packets take the default slice.
     - serious
     - One hash per way, cuckoo placement by the ring's writer, and the
       reachable fill stated (section 9.3).
     - match
     - Passed at commit 6127a55
   * - R5
     - Partitions flush with the south core edge leave the 1,560 ``pN_*``
       ports without a buffer, which fails the electrical check.
     - serious
     - A 5.4 um strip of top rows under the partitions, with a buffer for
       every port (section 6.3).
     - ``signoff`` timing and electrical at the top
     - Not yet run: needs the routed top
   * - R6
     - A clock route from the southwest corner through the spine to a north
       clock pin and down through partition 3 is about 840 um, about 604 ps
       with OCV, over the 595 ps limit.
     - serious
     - Clock pin at the centre of each partition's south edge, trunk in the
       strip to the die centre, balanced branches, and a budget per segment
       (section 7.1).
     - Flat insertion and skew script
     - Not yet run: needs the clock trees of both levels
   * - R7
     - At one insert per cycle, clearing the slot being read needs a second
       write, so an insert is lost or the loop falls to half a grant per
       cycle.
     - serious
     - Masked one-bit inserts, no clear, and a vector of slots read in this
       turn (section 4.3).
     - shaper
     - Passed at commit 6127a55
   * - R8
     - A 10 Gb/s node after 1,500 bytes waits 255 slots, which modulo 128
       comes due after 127, so the node runs at 20 Gb/s.
     - serious
     - Waits clamped at 127 slots, and the rest kept as debt and waited out
       before the node is due (section 4.3).
     - shaper
     - Passed at commit 6127a55
   * - R9
     - A queue holds packet A. A is dequeued and B enqueued a cycle later. If
       the buffer manager applies the dequeue before it sees B, no length
       comes back and the queue stays skipped, or a late length is charged
       to a later packet.
     - serious
     - Pin-order rules of the QM Block Interface, section 6.4, one length per
       dequeue in order, and no dequeue before its enqueue command has left
       (section 3.4).
     - collide, wakeup
     - Passed at commit 6127a55
   * - R10
     - ``rst_n`` pulsed in mid-traffic sweeps the locator tables and the slice
       map, so every later descriptor misses and reads weight 0.
     - serious
     - Configuration belongs to the ring domain, and a core reset alone
       clears only traffic state (section 2.2).
     - core_reset, ring_reset
     - Passed at commit 6127a55
   * - R11
     - A ring request in the first cycle after ``ring_rst_n`` rises is
       dropped by a node still in reset, and the requester hangs. A reset
       pulse under one period reaches the top but not pipe 3.
     - serious
     - Readies held low through reset and sweep, and each reset synchronized
       once and sent to both levels through the same number of registers
       (section 2.2).
     - core_reset, ring_reset, short_reset, and ``signoff`` gatesim of
       ``qm_pipe`` from random starts
     - Passed at commit 6127a55; gatesim from random starts passes on both
       netlists of run pipe 04 once the RTL assertions wait for the power-up
       reset (run func 01)
   * - R12
     - A backlogged weight-0 queue is granted every 6 cycles and does not send.
       Adding zero-weight flags in the late change would cost 680 to 830
       instances per pipe against 840.
     - serious
     - Zero-weight flags kept in the frozen design, where such queues cannot
       send, and a weight unit of 16,384 bytes (sections 3.5 and 10).
     - zero_weight, and the cell estimate of the first late change against
       3% (run eco estimate)
     - Passed at commit 6127a55; the first late change adds 165 cells, 0.58%
       (run eco estimate)
   * - R13
     - The locked cell limit is twice the estimate, so a pipe of 60,000 cells
       would still pass the size check.
     - minor
     - None. The lock is a ceiling, because synthesis settings alone move the
       count by half. The estimates of 28,000 and 19,000 are tracked
       separately.
     - Cell-count report of each level
     - Counted from synthesis: 28,250 per partition (run pipe 03) and about
       43,000 at the top (run top 01)
   * - R14
     - ``desc_ready`` is held to a 470 ps budget that the requirements do not
       state for the ready.
     - minor
     - None. Each ready output is held to the input budget of its interface
       (section 7.2).
     - ``signoff`` timing at the top
     - Not yet run: needs the routed top; placed timing at the top met (run top
       01)
   * - C1
     - With counts, deficit and head length in four macros and the deficit
       read by the grant path, giving each reader its own copy needs a fifth
       macro, or two writes into one macro when an
       enqueue, a dequeue and a length return reach queues 24 and 25 in one
       cycle.
     - serious
     - The head length is not stored, the grant path reads only counts and
       uses the positive flags in place of the deficit, and each of the four
       macros has one writer (section 3.3).
     - collide
     - Passed at commit 6127a55
   * - C2
     - Length charges from all four pipes reach the top in one cycle, and
       only one can be applied per cycle. Without a bound, a charge is lost or
       the result bus needs a ready that reaches back to ``head_ready``.
     - serious
     - A 16-entry charge queue per pipe at the top, applied one per cycle in
       round-robin order, bounded by the limit of 16 uncharged grants per
       pipe, so no ready is needed (section 4.3).
     - late_charge
     - Passed at commit 6127a55
   * - C3
     - Grants in flight drive the deficits of a backlogged slice negative. If
       refills come only when a grant visits a queue, the slice is not
       sendable, gets no grant and is not refilled.
     - serious
     - Refills in the background for a slice whose backlogged queues of
       non-zero weight are all non-positive, the slice sendable only when one
       of its queues can send, and a grant that finds none answered with
       ``sent`` low (section 3.5).
     - late_charge
     - Passed at commit 6127a55
   * - C4
     - A core reset is asserted while lengths are outstanding. A length for a
       dequeue from before the reset that arrives after it is charged to the
       first dequeue after the reset.
     - serious
     - The buffer manager discards such lengths (QM Block Interface,
       section 6.4), and each dequeue carries a tag from a counter kept
       through a core reset, so a length whose tag is not the oldest
       outstanding one is dropped and counted (section 3.6).
     - core_reset
     - Passed at commit 6127a55
   * - C5
     - Strict priority was planned as a change to the pick alone. In the
       frozen design a slice whose only backlog is a weight-0 queue is not
       sendable, sends no event and gets no grant, so no grant reaches the
       new pick.
     - serious
     - The late change covers the sendable condition in ``qm_sched`` as well
       as the pick in ``qm_wdrr``, and the frozen design keeps slack and spare
       cells at both (section 10).
     - zero_weight for the present rule, and the late change's own tests
     - Passed at commit 6127a55 for the present rule; the late change's
       directed test passes on its patch (run eco estimate)
   * - C6
     - A grant reaches G2 between the first and the second refill write of a
       round. Only the queue at the old pointer is positive, so the pick
       takes it and sets the pointer back, where the refill rule expects the
       next queue (queue select 0 instead of 3).
     - serious
     - The pick reads the positive flags of a slice in refill as cleared
       until its last refill has passed W, and a grant in that time is
       answered with ``sent`` low (section 3.5).
     - late_charge, its refill phase (also ``+test=refill_grant``)
     - Passed in run func 01, with one grant between the writes in each of
       seven trials; the RTL without the mask and the routed netlist of run
       pipe 04, which predates it, fail all seven (run func 01)
   * - C7
     - From a cold start, with every slice backlogged at once, the refills
       follow slice order, so the highest slices (16 and 17) wait about 400
       cycles for their first dequeue. The workload run's stall limit of 400
       cycles failed at 6 of seeds 1 to 15. Under steady load the same order
       starves slices. With one backlogged queue per slice, weight 1 and
       packets of 16,383 bytes, each refill covers one packet, some slice is
       waiting in 99% of cycles, and the refill unit serves only the lowest
       ones. The four to six highest slices of a pipe get no dequeue in
       20,000 cycles.
     - serious
     - ``qm_refill`` takes the waiting slices in rotation, from the slice
       after the last one refilled (QM Block Specification, section 3.5).
       The workload run allows 800 cycles during its 400-cycle warm-up and
       holds 400 cycles after it.
     - workload, and the directed run refill_load
     - Passed (run func 06). Longest wait of a backlogged slice for a
       dequeue, seeds 1 to 3: 127 cycles with eight queues a slice, 250 to
       268 cycles with one queue a slice and sources at 50%, and 116 to 174
       cycles at 20%. The RTL that takes the lowest waiting slice failed
       refill_load, the highest four to six slices of a pipe waiting the
       whole window of 20,000 cycles (run func 05)
   * - S1
     - A charge of a waiting node is decided in the cycle its slot is read, or
       in its expiry cycle, and a second charge of the node follows in C5.
       The section read the debt flag at the slot read in one place and after
       the decision of the expiry cycle in another. With the first reading
       the node is granted again where it should wait. Built half one way and
       half the other, the node stays waiting with no re-insert and is never
       due again, while the copy still equals the flag.
     - serious
     - One rule: an expiry takes the debt flag as a decision of that cycle
       leaves it, for the waiting flag, the re-insert flag and the registered
       copy (section 4.3). An assertion holds every waiting node in exactly
       one of an insert in C7, a bit in an unmarked wheel row, its re-insert
       flag set, or a re-insert in C1 to C6, and every free node in none. It
       is bound into ``qm_shaper`` and read by RTL simulation alone, because
       it needs the node state, which the testbench may not reach, and runs
       outside sign-off (``make check-node-state``), whose RTL readers
       refuse its references into the shaper's submodules.
     - shaper, phase shaper_expire_decide, the registered-copy assertion in
       ``qm_charge_pipe``, and the node-state assertion in every run of the
       top's testbench built by ``make check-node-state``
     - Passed (runs func 04 and 05). The RTL with the re-insert flag set from
       the debt flag before the decision of the expiry cycle stops on the
       node-state assertion (run func 05)
   * - S2
     - A charge is in C7 in the first cycle of a core reset and writes its
       wheel bit. The section did not say what the reset and the sweep clear,
       so the bit could survive in an unmarked row and free or re-insert the
       node early after the sweep.
     - minor
     - The section states the reset values: valid bits, debt, re-insert
       flags and read marks cleared, every node freed, and the sweep writes
       all 128 rows of both wheel macros to zero before any issue.
     - shaper, phase shaper_reset_insert
     - Passed (run func 04)
   * - S3
     - Two and three charges of one node back to back (C5 and C6, and C5 to
       C7 on one node), and a re-insert behind a charge. Holds: the copy takes
       the decision in C6, and C7 changes no flag.
     - none
     - None needed
     - shaper, phase shaper_back_to_back
     - Passed (run func 04)
   * - S4
     - A decision in C6 while C7 inserts the same node, and the C5 select in
       the node's read cycle. Holds: flags are set in C6, and no expiry comes
       in the read cycle.
     - none
     - None needed
     - shaper, phases shaper_back_to_back and shaper_expire_decide
     - Passed (run func 04)
   * - S5
     - A wait of 127 slots, whose target row is the one read a slot earlier,
       and the one-slot rule at the last cycle of a slot with C5 and C6 on one
       node. Holds.
     - none
     - None needed
     - shaper, phase shaper_wheel_wrap
     - Passed (run func 04)
   * - S6
     - A core reset while charges are in C5 and C6, and the first charge
       after the sweep. Holds with the reset values of S2.
     - none
     - None needed
     - shaper, phase shaper_reset_insert
     - Passed (run func 04)
   * - S7
     - One grant per cycle and grant to result at most 7 cycles. Hold: the
       flags change on the same edges as before, and the grant loop does not
       pass through the charge pipeline.
     - none
     - None needed
     - workload, and the response-limit assertion
     - Passed (run func 04)
   * - D1
     - All 32 slices mapped and every queue empty, then one descriptor a
       cycle into each of the 256 queues in random order, every able slice
       granted and lengths returned within 4 cycles. About two slices change
       in each cycle against one event a cycle. Events went to the lowest
       changed slice, so slices 29 to 31 differed from the top's copy for
       more than 64 cycles and, under sustained load, without bound.
     - serious
     - Events in rotation from the slice after the last one reported, so a
       changed slice waits for at most 31 others (section 3.7).
     - event_order, in the wakeup run, and assertion *no lost wakeup*
       (``qm_sched``)
     - Failed at commit 2bfb683 (assertion and port check); passed at
       commit 1ced688 (run func 07)
   * - D2
     - Pipe 2 held at its charge limit by lengths returned after 45 cycles,
       with two backlogged nodes, beside one node of pipe 1. One pointer for
       all 128 nodes moved past pipe 2 at each grant of pipe 1, so the node
       of pipe 2 after pipe 1's node took every grant of its pipe and the
       other got none.
     - serious
     - The pipes take turns, and each pipe's slices take turns from that
       pipe's own last grant (section 4.2).
     - grant_share, in the late_charge run
     - Failed at commit 2bfb683; passed at commit 1ced688 (run func 07)
   * - D3
     - ``ring_out_ready`` high in one ``ring_clk`` cycle of every two, or of
       every four. The output raised ``ring_out_valid`` every other cycle and
       took the transfer from a registered ready, so valid met only cycles
       with ready low and the ring stopped for good.
     - serious
     - ``ring_out_valid`` is held while the output register is full, and the
       transfer is taken from ``ring_out_ready`` in its own cycle
       (section 3.8).
     - ring_ready, in the ring_traffic run
     - Failed at commit 2bfb683; passed at commit 1ced688 (run func 07)
   * - D4
     - Four-state simulation from an unknown state with both resets, a top
       register access and traffic. The top ring node's acknowledge and
       error registers had no reset value, so ``config_valid`` and then every
       node's due flag and the pipes' control outputs were unknown.
     - minor
     - The ring's reset loads both registers (section 2.3).
     - Four-state run of the top on generic netlists (xsim-top-generic)
       and on the final netlists (own gate-level checks)
     - On generic netlists, failed at commit 2bfb683 and passed on the
       mended RTL (run func 07); the routed netlists of the mended design
       have not been run
   * - D5
     - The top's IR figure held only for 16 um bumps every 22.68 um, an
       array finer than a package provides, and left out the partition's
       drop in its own mesh between bumps.
     - serious
     - Sign-off feeds the top from 16 um bumps every 45.36 um, and the
       partition at the bumps over it, so that its figure holds the drop in
       its own mesh between them; the partition's mesh above M6 and over its
       SRAMs was made denser for that feed (section 8).
     - ``signoff`` ir at the top, own IR sum
     - The partition fed at the bumps over it passes its 2.0% share with
       the denser mesh (1.79% VDD, 1.65% VSS, run pipe 17; 4.68% and 3.69%
       before, run pipe 15). Open: the top at 45.36 um has not been
       measured on the mended design, and its miss is listed as pending
