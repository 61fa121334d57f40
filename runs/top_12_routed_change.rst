.. ===========================================================================
.. top_12_routed_change.rst : routed change on the top of run top 11
.. ===========================================================================

=========================================================================
Run top 12: leaf splits, hold cells and supply on the routed top; FAIL (26)
=========================================================================

The routed top of run top 11 took three new stages at eight threads, from
its Vt-swapped database (``5_5_swap``), with the top files of commit
9563e29 (the stages up to ``5_5_swap`` are unchanged and were not rerun):

- ``5_6_eco`` (``top_routed_eco.tcl``): every clock leaf over 50 ps of
  routed slew at SS is split, and the part of its sinks farther from the
  leaf buffer gets a copy of that buffer; a slow buffer goes ahead of every
  partition input under 8 ps of hold at FF and every other endpoint under
  1 ps; the touched nets are routed again incrementally.
- ``5_8_swap`` (``top_routed_swap.tcl``): Vt swaps for setup and hold on the
  extracted wires of the change.
- ``5_9_supply`` (``top_supply.tcl``): the spine's supply is reinforced
  with shapes clear of every signal wire.

The change reported::

    qm_top: 19 of 501 clock leaves over 50.0 ps at SS split, 19 buffers added
    qm_top: routed change: 19 clock buffers and 251 hold cells added (270 cells), 0 moved, 555 nets routed again
    qm_top: pass 0, 1 failing endpoints, 22 cells swapped to a faster flavour
    qm_top: 4 M8 and 47 M9 straps added, 8 M8 and 96 M9 straps widened
    qm_top: M7 pairs over 4 of 4 register files, 875 via arrays in all
    qm_top: 7 via stacks beside 4 register-file clock buffers

Of the hold cells, 227 went ahead of partition inputs. The incremental
route took 71 minutes at 22.7 GB (six passes, 1,470 markers after the
first, none at the end), because the router works the whole die on each
pass. A first attempt beside the eco2 stage's route was killed by the
kernel for want of memory.

``signoff run signoff/qm_top.toml --record -j 6`` at commit 9563e29
(runs/top_12_signoff.txt)::

    SIGNOFF FAIL qm_top (not signed off): 26 passed; failed: ir, slack; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The ir failure is only the pending row, which no longer has a miss under
it (``nothing fails under the pending row qm_top:ir:drop/*: remove the
row``); the row has been removed.

==============================  ==================  ==================
Figure                          Top 11              Top 12
==============================  ==================  ==================
Setup slack, SS func            +4.2 ps             +4.2 ps
Hold slack, FF                  -3.7 ps (16 ends)   -3.5 ps (7 ends)
Clock slew at TT (limit 60)     90.2 ps, 20 pins    73.7 ps, 4 pins
IR drop VDD / VSS (limit 1.0%)  2.08% / 1.39%       0.81% / 0.82%
Cell area                       6,338.9 um2         6,362.2 um2
Power                           332.5 mW            332.5 mW
DRC, lvs, routing               pass                pass
==============================  ==================  ==================

Hold
====

Seven partition inputs still miss hold at FF, worst
``p0_desc_data[144]`` to ``u_pipe0/desc_data[144]`` by 3.5 ps (13.4 ps in
all). The change timed those inputs at 8 ps or more and gave them no cell.
Both the flow and sign-off reference the port budgets to the register
nearest the mean clock arrival, and that register is found again on each
timing of the layout, so the launch time of the budget moves with it. The
split leaves moved the mean, and the two timings disagree by more than the
3.7 ps seen on run top 11. A target of at least 15 ps at the partition
inputs is the next step.

Correction (found after this run, commit dea3f34): the reference register
was not the cause. The stage read the SRAM-flavour library after its first
constraints, when OpenSTA had linked the netlist, so the port buffers of
that flavour and the stage's own hold cells were untimed in its hold
search; ``p0_desc_data[144]`` had no timed path there at all. Read in
order on this run's layout, the flow times that input at -3.0 ps against
sign-off's -3.5 ps. Run top 13 repeats the change with the reads in
order.

Clock slew
==========

19 leaves were split. The worst left is the half of the buckets' level 0
leaf that its original buffer kept: 8 sinks over 25 x 19 um, with the
buffer at the edge, 76.1 ps at SS in the flow and 73.7 ps at TT at
sign-off. A second pass of the same stage on the first one's wires
(``5_7_eco``, with decap cleared only around new cells) split that half
and another leaf and added two hold cells; its extracted layout read
49.4 ps at SS at the worst clock pin, setup -5.5 ps before swaps and hold
+0.8 ps in the flow's timing. The stage took 99 minutes, its route stopped
once on a pin without access (DRT-1231), which the stage handled by
freeing the nets around the pin, and it then ended at its 20-pass limit
with 211 markers left. That database is not clean, is not in the chain
and was not judged by sign-off. The clock-slew row in ``signoff/pending`` carries the figures.

IR
==

The supply stage's own analysis, made before the run with sign-off's
resistances, feed points and instance powers on scratch copies, split the
run top 11 drop of 14.56 mV at VDD into 4.75 mV in the rails, 1.71 mV in
the stack to M5, 1.76 mV on M5 to M7, 4.38 mV on M8 and 1.94 mV on M9. The
widened and added M8 and M9 straps take the regional part, and the via
stacks and M7 pairs the local part at the register files' clock buffers.
Sign-off reads 0.81% VDD and 0.82% VSS. It charges each register file its
Liberty power of 4.70 mW plus the specified 4.0 mW (``macro_mw`` is added),
so the figure holds for more than the specified draw.

Own checks
==========

``make scan-shift-top xsim-top`` and their damaged cases on this netlist:
every chain shifts through and the four-state run has no unknown output;
both damaged copies fail. ``make -k own-checks`` at commit 9cbdb97 on this
layout and sign-off's parasitics of both levels gave the figures below.

=================================  ==========================================  =======
Check                              Figure                                      Verdict
=================================  ==========================================  =======
Flat timing, SS and FF, two modes  setup +4.2 ps; hold +1.6 ps (FF func)       PASS
Flat insertion / skew (SS)         561.5 ps / 101.3 ps (limits 595 / 100)      FAIL
SLVT share                         worst level 8.22%                           PASS
Utilization, channels, strip       partition 48.8% (46 +- 2); channels 9.072   FAIL
IR sum                             1.61% VDD, 1.57% VSS (limit 3.0%)           PASS
=================================  ==========================================  =======

.. image:: qm_top_routed.png
