.. ===========================================================================
.. gate_01.rst : first scan shift and four-state runs on netlists
.. ===========================================================================

==========================================================
Run gate 01: scan shift and four-state runs on netlists
==========================================================

The project's two gate-level checks (``make gate-checks``, from
``flow/gatesim.mk``) were run for the first time. The partition was run on
the routed netlist of run pipe 04 (``build/qm_pipe/6_final.v``, md5
``68aa8bbe``). The top has no routed netlist yet, so it was run on its
synthesized netlist (``build/qm_top/1_synth.v``, md5 ``53f75580``, no scan of
its own yet) with that partition netlist in each of the four instances::

    make scan-shift-top xsim-top GATE_TOP_NETLIST=build/qm_top/1_synth.v

The cells are the kit's Verilog models, read from the installation at run
time, with 10 ps added to every flop output so that the result cannot
depend on the order of events behind the clock tree. The SRAMs use the
project's models.

1. Scan shift
=============

The chains are traced in the netlist from each ``scan_out`` back through
QN and SI, through buffers and inverters, to a ``scan_in``. The trace also
checks the clock of every member, the scan enable of every scan flop and
clock gate, and that every register outside the chains is a synchronizer
stage. The simulation then shifts a walking one, a walking zero and 24
random bits, different for each chain, through all eight chains at once at
10 ns with ``scan_en`` high, and compares each ``scan_out`` with what
entered exactly one chain length earlier, inverted where the chain has an
odd number of inversions.

The chains found are listed below.

=====  ============  ===================  ========  ===================
Chain  Clock         Length (pipe / top)  Inverted  Result (pipe / top)
=====  ============  ===================  ========  ===================
0-5    ``clk``       535 / 2,140          yes / no  pass / pass
6      ``clk``       536 / 2,144          no / no   pass / pass
7      ``ring_clk``  120 / 480            no / no   pass / pass
=====  ============  ===================  ========  ===================

At the partition all 3,866 scan flops are on the chains, all 73 clock gates
and all scan flops take their enable from ``scan_en``, and the four
registers outside scan are synchronizer first stages. The shift passed::

    CHAIN 6 length 536: pass, 80 bits out after exactly 536 shifts
    CHAIN 7 length 120: pass, 80 bits out after exactly 120 shifts

At the top each chain runs through chain K of ``u_pipe0`` to ``u_pipe3``
and the shift passed on all eight, but the check fails, as it must until
the top is stitched: the synthesized top has 5,428 registers outside scan.
The 23 synchronizer stages (four per partition, four reset synchronizer
flops and three first stages in the top) are accepted.

2. Four-state run
=================

Every flop starts unknown. Both resets are applied as at power-up and
released, the sweep is awaited, the block idles for 300 cycles, one slice
map entry is written over the ring in each pipe, and descriptors are sent
(24 at the partition, 8 a pipe at the top). Grants come from the bench at
the partition and from the shaper at the top, and every dequeue gets its
length back. From the fourth edge after release, each ready and valid
output (``desc_ready``, ``head_ready``, ``enq_valid``, ``deq_valid``, and at
the partition ``result_valid`` and ``event_valid``, on ``clk``;
``ring_in_ready`` and ``ring_out_valid`` on ``ring_clk``) is sampled every
cycle, and each command (``enq_data``, ``deq_data``, ``result_data`` by its
flags, ``event_data``, ``ring_out_data``) in every cycle of its valid.
``scan_out`` is not checked in functional mode.

Both levels fail, for one cause::

    UNKNOWN at 1087.800 ns: deq_data (with deq_valid) = 000000000000xx00
    UNKNOWN at 1094.856 ns: result_valid = 000000000000000X
    OUTPUT result_valid                         checked   1031  unknown    256

The ``tag`` field of the first dequeue command is unknown. The dequeue tag
counter in ``qm_head_in`` has no reset, by design, and the configuration
sweep clears it only when ``expected_tag == tag``. After power-up both are
unknown, so the compare is unknown and the clear never happens. In silicon
the core reset copies the tag into ``expected_tag``, the two are equal and
the sweep clears them. The unknown tag comes back with the length, and at
the top the unknown results reach the shaper, which then sends unknown
grants (``pN_deq_valid`` unknown in 283 of 1,382 cycles).

The fix is to test "no dequeue awaits a length" on the pointers, which the
core reset clears, as ``write_pointer == match_pointer + match_valid``. The
runs below were made to confirm the cause. They are not the check's
figures.

=====================================================  ===========  ===========
Run                                                    Partition    Top
=====================================================  ===========  ===========
Routed netlist as it stands                            555 unknown  1,144
                                                                    unknown
Same, tag and ``expected_tag`` flops given a known     pass         pass
start in the bench
RTL in Icarus, as it stands                            16 unknown   not run
                                                       (tag only)
RTL in Icarus with the pointer compare                 pass         not run
=====================================================  ===========  ===========

With the known start, every descriptor was enqueued and every grant
dequeued (8 of 8 in each pipe at the top), and no other output was unknown.

3. Failing runs
===============

Each check was also run on a damaged copy of its netlist, and each failed
for the damage made.

======================  =======================================  ======================================
Target                  Damage                                   Seen
======================  =======================================  ======================================
``scan-shift-*-fails``  SI nets of the middle flops of chains 2  Trace: chain 2 starts at
                        and 3 swapped                            ``scan_in[3]``. Shift: 17 of 80 bits
                                                                 wrong on chains 2 and 3
``xsim-pipe-fails``     D of the ``enq_valid`` register left     ``enq_valid`` unknown in 1,031 of
                        open                                     1,031 samples
``xsim-top-fails``      D of the ``p2_desc_ready`` register      ``p2_desc_ready`` unknown in 2,299 of
                        left open                                2,299 samples
======================  =======================================  ======================================

4. Times
========

The times below are for one core each.

===============  =========  ==========  ===========
Run              Trace (s)  Build (s)   Simulate (s)
===============  =========  ==========  ===========
scan, partition  3.4        3.9         6.6
scan, top        17.8       17.1        156.6
four-state,      none       3.6         4.1
partition
four-state, top  none       17.2        54.9
===============  =========  ==========  ===========

5. Not run
==========

The top's final netlist does not exist yet, so neither check has been run
on it, and the top's own scan segment has not been shifted. Only the
power-up case (both resets) was run; a reset of one domain alone was not.
The shift covers shift mode only, not capture. The checks are zero-delay,
so they say nothing of timing.
