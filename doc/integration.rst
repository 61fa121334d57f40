.. ===========================================================================
.. integration.rst : placing and connecting the QM block in a chip
.. ===========================================================================

=====================================
QM Block Integration Notes
=====================================

1. Design
=========

The QM block is the SRv6 slice queue mapper of a 400 Gb/s DPU, built on
ASAP7 for an 850 MHz core clock. It is delivered as one hard macro,
``qm_top``, which holds the shaper, the grant arbiter, the register-ring
master, the reset synchronizers and four instances of the hardened
partition ``qm_pipe`` (``u_pipe0`` to ``u_pipe3``, one per pipe). The chip
places ``qm_top`` and connects its ports. The partition's views are
delivered as well, for hierarchical timing and for the late changes of
section 11. Ports, formats, registers and rules of operation are given in
the QM Block Interface, and the design in the QM Block Specification.

Every figure below names the run that made it. The records are kept in
``runs/``.

The RTL was mended in commit e66a733 (QM Design Review, cases D1 to D4),
and the block is being laid out again from it, starting with the partition
of run pipe 15 (section 13). Figures of runs before pipe 15 are of the RTL
before the mends and name their run. Views written from a final database
carry its figures.

2. Outline and layers
=====================

The outlines of both levels, as written in their abstracts (run views 01),
are listed below.

===========  ====================  =========  =====================================
Level        Outline (um)          Orient     Metal
===========  ====================  =========  =====================================
``qm_top``   550.800 x 201.960     R0         Signals M2 to M7, supply mesh M8 and
                                              M9, supply pins M9
``qm_pipe``  126.144 x 151.200     R0         Signals M1 to M6, supply straps M7,
                                              supply pins M8 and M9
===========  ====================  =========  =====================================

The top's abstract obstructs every metal layer, M9 included, over the
whole outline, so no chip route crosses the block. The bumps land on its M9
supply pins (section 6). The partitions sit in a row along the south edge
of the top, partition N with its southwest corner at x = 8.208 + 136.080 N
um and y = 6.480 um, all in R0. The channels between them are 9.936 um wide
and hold routing only (run checks 02). Below the partitions a strip of
6.480 um holds one buffer for every pipe port. The top's logic and its four
register files fill a spine along the north edge.

3. Pins
=======

3.1 ``qm_top``
--------------

Every signal pin of the top is 0.024 um wide and 0.288 um deep, on M5 on
the south edge and on M4 on the west and east edges. The north edge has no
pin. The pipe ports of pipe N lie straight below the matching pins of
partition N, at the positions given for pipe 0 plus 136.080 N um. The pins
of the final abstract are listed below (run views 01, from run top 06),
with positions along the edge from the southwest corner.

=======  ==========================================  ======  =====  =====================
Edge     Ports                                       Pins    Layer  Position (um)
=======  ==========================================  ======  =====  =====================
South    ``clk``                                     1       M5     1.548
South    ``p0_desc_data[255:0]``                     256     M5     34.620 to 59.100
South    ``p0_desc_ready``, ``p0_desc_valid``        2       M5     59.196, 59.292
South    ``p0_deq_data[31:0]``, ``p0_deq_valid``     33      M5     91.548 to 94.620
South    ``p0_enq_data[63:0]``, ``p0_enq_valid``     65      M5     94.716 to 100.860
South    ``p0_head_data[31:0]``, ``p0_head_ready``,  34      M5     100.956 to 104.124
         ``p0_head_valid``
West     ``ring_in_valid``, ``ring_in_data[53:0]``,  56      M4     159.276 to 189.804
         ``ring_in_ready``
West     ``rst_n``, ``ring_rst_n``, ``ring_clk``     3       M4     190.380, 190.908,
                                                                    191.484
West     ``scan_en``, ``scan_in[7:0]``,              17      M4     192.012 to 200.940
         ``scan_out[7:0]``
East     ``ring_out_data[53:0]``,                    56      M4     111.420 to 116.700
         ``ring_out_ready``, ``ring_out_valid``
=======  ==========================================  ======  =====  =====================

The pin counts per pipe are 390, so the south edge holds 1,561 pins. The
supply pins are described in section 6.

3.2 ``qm_pipe``
---------------

Every signal pin of the partition is placed by ``flow/scripts/pins.tcl``,
north and south on M5 and west and east on M4, at least two tracks apart.
The pins of its final abstract are listed below (run views 01, from run
pipe 10), with positions from the partition's southwest corner.

=======  ==============================================  ======  =====  ================
Edge     Ports                                           Pins    Layer  Position (um)
=======  ==============================================  ======  =====  ================
South    ``desc_data``, ``desc_ready``, ``desc_valid``   258     M5     26.412 to 51.084
South    ``clk``                                         1       M5     63.084
South    ``deq_*``, ``enq_*``, ``head_*``                132     M5     83.340 to 95.916
North    ``ring_clk``, ``ring_rst_n``                    2       M5     14.028, 14.124
North    ``rst_n``, ``scan_en``, ``scan_in``,            18      M5     61.836 to 63.468
         ``scan_out``
North    ``event_*``, ``grant_*``, ``result_*``          42      M5     87.660 to 91.596
West     ``ring_in_*``                                   56      M4     138.444 to 143.724
East     ``ring_out_*``                                  56      M4     104.940 to 110.220
=======  ==============================================  ======  =====  ================

Every partition port is registered at its pin inside the partition, so no
combinational path crosses a partition.

4. Clocks
=========

4.1 Entry and tree
------------------

``clk`` enters at the southwest corner of the top (x = 1.548 um on the
south edge, M5). Its trunk runs east in the south strip to a root at the
die centre, is balanced west and east along the strip to the clock pin of
each partition at the middle of its south edge, and runs north up the
centre channel into the spine. ``ring_clk`` enters on the west edge and
reaches the top's ring node and the north ``ring_clk`` pin of each
partition. The two clocks are asynchronous.

The clocks are listed below.

==============  ============  ====================  ==========
Clock           Port          ``func``              ``shift``
==============  ============  ====================  ==========
Core            ``clk``       1.1764 ns (850 MHz)   10.0 ns
Register ring   ``ring_clk``  10.0 ns               10.0 ns
==============  ============  ====================  ==========

4.2 Insertion and skew
----------------------

Insertion counts from the ``clk`` port of the top. The figures at SS of the
latest runs are listed below. The limits are 595 ps of insertion and
100 ps of skew over all core-clock flops of the block.

=============================================  ============================  =============
Figure                                         Value                         Run
=============================================  ============================  =============
Latest insertion, all 20,391 ``clk`` flops     561.5 ps                      pipe 13,
(own flat check, routed, RTL before the                                      top 15
mends)
Skew over all ``clk`` flops (own flat check,   101.2 ps, over the limit      pipe 13,
routed, RTL before the mends)                                                top 15
``clk`` port to the partition clock pins       314.1 to 314.8 ps at the      top 19
                                               tree stage, 279.9 to 280.2
                                               ps at global route
Partition clock pin to its registers           172.6 to 281.5 ps             pipe 17
(``qm_pipe_ss.lib``)
Partition alone: skew, port skew, latency      91.6 ps, 26.7 ps, 259.4 ps    pipe 17
Top registers (SS)                             517.5 to 579.8 ps at the      top 19
                                               tree stage, 508.0 to 590.7
                                               ps at global route
Flat skew at global route (stage estimate)     138.1 ps, over the limit      top 19
Top clock-pin slew at TT (routed, RTL before   91.9 ps at 20 pins, limit     top 15
the mends)                                     60 ps
=============================================  ============================  =============

The top's clock tree stage builds leaves of at most 8 registers (run
top 16: on run top 15's placement the shaper's level-clock pins went from
84.9 ps to 36.1 ps of slew at SS at global route) and keeps each leaf's
flops on one side of the spine's register files (run top 19: worst clock
pin of the top's registers 44.6 ps at SS at global route, against
207.6 ps in run top 18). The flat skew at global route counts the
partitions' earliest registers from the early figure of their view, and
the trunk to the partition pins reads 34 ps faster at global route than
the tree stage's estimate, by which the spine's padding is set. Its
routed figures are not yet taken.

The insertion limit matches that of the block's neighbours, so the chip's
tree can drive the ``clk`` port of the block as it drives theirs. The clock
tree path that the top's timing model gives on ``clk`` is not consistent
between corners (run views 01), so the figures above are the ones to use.

5. Port budgets
===============

A port budget is the delay allowed outside the level, counted from the mean
clock arrival at the level's registers, so insertion does not enter it.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both
modes. The budgets come from ``constraints/qm_top.sdc`` and
``constraints/qm_pipe.sdc`` and the QM Block Specification, section 7.2.

5.1 ``qm_top``
--------------

The chip must meet the budgets below at the top's ports. Every minimum is
0 ps. In ``shift`` the core clock runs at 10 ns and the pipe budgets keep
their values.

===================================  ====  ============  ========  =========
Ports                                Dir   Clock         ``func``  ``shift``
===================================  ====  ============  ========  =========
``pN_desc_valid``, ``pN_desc_data``  in    ``clk``       470 ps    470 ps
``pN_desc_ready``                    out   ``clk``       470 ps    470 ps
``pN_head_valid``, ``pN_head_data``  in    ``clk``       590 ps    590 ps
``pN_head_ready``                    out   ``clk``       590 ps    590 ps
``pN_enq_valid``, ``pN_enq_data``    out   ``clk``       530 ps    530 ps
``pN_deq_valid``, ``pN_deq_data``    out   ``clk``       590 ps    590 ps
``ring_in_*``, ``ring_out_ready``    in    ``ring_clk``  4.0 ns    4.0 ns
``ring_in_ready``, ``ring_out_*``    out   ``ring_clk``  4.0 ns    4.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``  both  ``clk``       235.3 ps  2.0 ns
``scan_in[7]``, ``scan_out[7]``      both  ``ring_clk``  2.0 ns    2.0 ns
===================================  ====  ============  ========  =========

``rst_n`` and ``ring_rst_n`` are asynchronous. Their paths to the reset
synchronizers are bounded to 1.1764 ns without clock latency and have no
hold check. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` and
is not timed in either.

5.2 ``qm_pipe``
---------------

The partition's budgets are listed below. Each south budget is the top's
plus 35 ps for an input or 45 ps for an output, for the strip buffer and
its wire. The north budgets give 500 ps to the top's side of each path.

===================================  ====  ============  =========  =========
Ports                                Dir   Clock         ``func``   ``shift``
===================================  ====  ============  =========  =========
``desc_valid``, ``desc_data``        in    ``clk``       505 ps     4.0 ns
``desc_ready``                       out   ``clk``       515 ps     4.0 ns
``head_valid``, ``head_data``        in    ``clk``       625 ps     4.0 ns
``head_ready``                       out   ``clk``       635 ps     4.0 ns
``enq_valid``, ``enq_data``          out   ``clk``       575 ps     4.0 ns
``deq_valid``, ``deq_data``          out   ``clk``       635 ps     4.0 ns
``grant_*``, ``rst_n``               in    ``clk``       500 ps     4.0 ns
``result_*``, ``event_*``            out   ``clk``       500 ps     4.0 ns
``ring_in_*``, ``ring_out_*``,       both  ``ring_clk``  4.0 ns     4.0 ns
``ring_rst_n``
``scan_in[6:0]``, ``scan_out[6:0]``  both  ``clk``       470.6 ps   4.0 ns
``scan_in[7]``, ``scan_out[7]``      both  ``ring_clk``  4.0 ns     4.0 ns
``scan_en``                          in    ``clk``       held at 0  4.0 ns
===================================  ====  ============  =========  =========

The crossings between the clocks are bounded to 1.1764 ns without clock
latency and have no hold check, at both levels. The reasons of these and of
every other exception are given in the constraint files and in the QM Block
Specification, section 2.3.

6. Supply
=========

The block has one supply, ``VDD`` with ``VSS``, at the kit's 0.7 V (0.63 V
at the slow corner). It is fed by bumps on a regular array over the
partitions and over the spine, which land on the top's M9 mesh. The mesh
has straps 1.8 um wide at a pitch of 5.67 um for each net, one mesh over
the whole die, laid over each partition's own M9 straps, whose pitch
divides the partition pitch of 136.08 um 24 times. Inside each partition
the mesh continues on its M8 (1.7 um every 5.4 um) and M9 supply pins.

The bumps stand on a square array of 45.36 um (eight strap pairs), a
micro-bump pitch, with 16 um pads, in five rows centred on the die. VDD and
VSS alternate along each row and column, and the pattern starts again at
each partition pitch (three columns), so every partition lies under the
same twelve bumps. Each bump feeds the M9 straps of its net under its pad.
The top's grid stage writes the array as feed points for both sign-off
configurations (``signoff/qm_top.bumps.toml`` over the die and
``signoff/qm_pipe.bumps.toml`` over one partition, in its own frame), so the
partition's figure holds the drop in its own mesh between the bumps.

Static IR drop is limited to 3.0% per rail for both levels together, and
the drops of the levels add. The share of each level and the figures of the
latest runs are listed below.

======================  ==========  ===============================  ===========
Level                   Limit       Measured (VDD / VSS)             Run
======================  ==========  ===============================  ===========
``qm_pipe``             2.0%        1.79% / 1.65%                    pipe 17
``qm_top``              1.0%        not yet measured at 45.36 um     
Both                    3.0%        not yet measured                 
======================  ==========  ===============================  ===========

The top is expected to miss its share at 45.36 um, and the miss is listed
as pending. With bumps every 43.2 um on the mesh of that time (1.6 um
straps every 10.8 um) the top of run top 06 read 7.64% VDD and 7.16% VSS;
it has not yet been measured on the present mesh. The top met its share only with bumps every 22.68 um (0.81% VDD
and 0.82% VSS, run top 15, with the spine's supply reinforced on the routed
top), an array finer than a package provides.

Each partition draws 71.06 mW in the workload run (run pipe 12, an estimate
because the SRAM power is the specification's), and the whole block
327.8 mW (run top 06, TT).

7. Resets
=========

Each clock domain has its own reset pin, ``rst_n`` for the core and
``ring_rst_n`` for the ring. Each is asynchronous at the top and is
synchronized once inside it (asynchronous assertion, release through two
flops on its own clock). It then reaches the top's logic and every partition
through the same number of registers, so every level leaves reset in the
same cycle. A pulse of any width, shorter than one period included, resets
every level. Both clocks must run for a reset to be released and for the
sweeps below to progress.

The effect of each reset, from the QM Block Interface (section 2.1) and the
QM Block Specification (section 2.2), is listed below.

=================================  ============================================================
Event                              Effect
=================================  ============================================================
``rst_n`` alone asserted           Traffic state (queue state, WDRR pointers, deficits,
                                   outstanding dequeues, the wheel, bucket levels, node flags
                                   and credits) is cleared, and the core then sweeps the
                                   queue-state and wheel memories, about 130 ``clk`` cycles.
                                   Configuration is kept. ``desc_ready`` and ``head_ready``
                                   are low from the fourth ``clk`` edge after assertion until
                                   the sweep ends
``ring_rst_n`` alone asserted      Ring-domain registers are cleared, and ``ring_in_ready``
                                   is low from the fourth ``ring_clk`` edge after assertion
                                   until release. The core sweeps the configuration memories
                                   and registers clear, about 260 ``clk`` cycles, with
                                   ``desc_ready`` low. Traffic state is kept
Both asserted                      Both of the above. This is the power-up reset
=================================  ============================================================

At power-up, both resets are asserted with both clocks running and then
released. The block is ready for configuration when ``ring_in_ready`` is
high, and a ring access to core state is answered with ``error`` set until
the core's sweeps end, which bit 0 of the top's status word (0x00C0, node 0)
shows. Traffic starts after configuration, once ``desc_ready`` is high. A
transfer accepted on the first three edges after a reset is asserted is
lost with the traffic state.

8. Buffer manager
=================

The buffer manager on each pipe must keep the rules below (QM Block
Interface, section 6.4).

- It applies each pipe's commands in the order in which they leave the
  pins, and an enqueue before a dequeue of the same cycle.
- It returns exactly one length for each dequeue command, in the order of
  the dequeue commands, with the command's ``tag``. A length is 1 to
  16,383 bytes.
- When the core reset is asserted, it discards every length held for
  dequeue commands sent before the reset and every packet queued for the
  pipe, and it sends no length while ``head_ready`` is low.

The pipe never sends a dequeue that counts a packet whose enqueue command
has not left. A length with the wrong ``tag``, or one with no dequeue
outstanding, is dropped and counted in the pipe's status word (0x0A01). An
enqueue command leaves at most 10 cycles after its descriptor was
accepted, and 7 in the design.

The rate of a pipe depends on how soon lengths return. A pipe may have 16
grants whose length is not yet charged, so with lengths returned L cycles
after their dequeue command, a pipe sends at most 16 / (L + 16) dequeues per
cycle (QM Block Specification, section 9.2, an estimate). All traffic in one
slice holds its rate while L is at most 48 cycles, and one queue per pipe
at its 100 Gb/s share while L is at most 75 cycles.

9. Register ring
================

The block is one segment of the chip's register ring. A flit enters at
``ring_in`` on the west edge, passes the top's node and then the nodes of
partitions 0 to 3, west to east, and leaves at ``ring_out`` on the east
edge. The nodes are addressed by the flit's ``target`` field, as listed
below.

==========  ============  ==================  =====================================
``target``  Node          Instance            Registers
==========  ============  ==================  =====================================
0           Top           ``u_ring``          QM Block Interface, section 7.2
1           Pipe 0        ``u_pipe0``         QM Block Interface, section 7.1
2           Pipe 1        ``u_pipe1``         QM Block Interface, section 7.1
3           Pipe 2        ``u_pipe2``         QM Block Interface, section 7.1
4           Pipe 3        ``u_pipe3``         QM Block Interface, section 7.1
==========  ============  ==================  =====================================

A flit is 54 bits, with valid and ready in each direction, on ``ring_clk``.
Each node passes a request for a later node on with ``target`` lowered by
one, and responses leave in the order of their requests. Every ring port is
timed against the 4.0 ns budgets of section 5.

10. Scan
========

The block has eight scan chains, each from ``scan_in[K]`` to ``scan_out[K]``
on the west edge. Chains 0 to 6 shift on ``clk`` and chain 7 on
``ring_clk``, so no chain crosses a clock domain. In ``shift`` mode
``scan_en`` is held high, both clocks run at 10 ns, and every clock gate is
open through its test enable. Every flop is on a chain except 20
synchronizer stages, the reset synchronizers among them (run checks 02).

Chain K runs from ``scan_in[K]`` through chain K of partitions 0 to 3 and
then through the top's own segment to ``scan_out[K]``. The chains of the
mended design are listed below, from the partition's stitch in run pipe 15
and the top's stitch stage on the same RTL. ASAP7's scan flop has only an
inverted output, so a chain of an odd number of flops inverts.

=====  ============  ========  =========  ==================================
Chain  Clock         Flops     Inverted   Each partition + top segment
=====  ============  ========  =========  ==================================
0      ``clk``       2,944     no         4 x 540 + 784
1      ``clk``       2,948     no         4 x 541 + 784
2      ``clk``       2,944     no         4 x 540 + 784
3      ``clk``       2,948     no         4 x 541 + 784
4      ``clk``       2,944     no         4 x 540 + 784
5      ``clk``       2,948     no         4 x 541 + 784
6      ``clk``       2,949     yes        4 x 541 + 785
7      ``ring_clk``  532       no         4 x 117 + 64
=====  ============  ========  =========  ==================================

``eco1`` adds no register. ``eco2`` adds ten registers to each partition,
each of which joins the chain of the nearest register of the same clock.
The revision tops' chains are listed once they are built on the mended
design.

11. Revisions
=============

The frozen design is the default build. Two late changes are delivered as
revisions of the partition, each a script on its routed database that
covers all four instances and leaves pins, outline, macros and clock tree as
they are. The revisions are listed below.

==========  ===========================================  =====================================
Revision    Change                                       Status
==========  ===========================================  =====================================
frozen      None                                         ``qm_pipe`` of the mended RTL: run
                                                         pipe 15 (section 13). ``qm_top``
                                                         not yet laid out on the mended
                                                         RTL
``eco1``    Strict priority: a backlogged queue of       Awaits the launch customer's
            weight 0 goes ahead of its slice's           approval. Not yet built on the
            rotation and still charges the shaper        mended partition (on the RTL
                                                         before the mends: partition
                                                         signed off, 332 cells added and
                                                         63 moved, run eco 07)
``eco2``    Inner traffic class: with the descriptor's   Awaits the parser owner's approval.
            ``decap`` flag and the new enable (bit 8     Not yet built on the mended
            of the pipe's word 0x0A00) both set, the     partition (on the RTL before the
            slice map is read with ``inner_tclass``      mends: partition signed off, 249
                                                         cells added and 2 moved, run
                                                         eco 09)
==========  ===========================================  =====================================

Neither revision changes a port. Each reruns on whatever routed partition
``make gds-pipe`` leaves. The stage of ``eco2`` buffers the new loads of nets over the
slew limit after the route (one buffer in run eco 09). The
views of a revision come from
``build/qm_pipe_eco1/views`` or ``build/qm_pipe_eco2/views`` (``make
eco1-views``, ``make eco2-views``).

The top of a revision keeps the frozen top's netlist, cells, clock tree,
pins and outline. Its start is the frozen top's final database, whose four
partition instances move onto a master read from the revised abstract (the
start stops unless the revised abstract equals the frozen one ahead of its
obstructions, that is in outline and pins). The top's supply stripes run
into the partitions' outline wherever the frozen abstract left a layer
open, and a revision's new wires inside the partition may take that room:
the start cuts those stripes back clear of every obstruction that the
frozen abstract lacked, removes the supply vias on such obstructions, and
takes the wires off the signal nets that meet them. The revision then takes
the routed change of the frozen top on the revised partition's timing
views: hold cells where the revised partition asks for more hold at its
inputs, with a whole-die route. A revision whose change adds no cell keeps
its route, and a route stage of its own routes the freed nets. A last
stage cuts the supply shapes to two routing pitches from those
obstructions, since the minimum spacing left stripe ends that the deck's
M6.S.2 (40 nm) refuses. It is
streamed with that revision's partition stream (``make eco1-top``,
``make eco2-top``) and judged on its views, with a ``[frozen]`` table that
keeps the frozen top's logic, placement, clock tree, pins and outline.

12. Views and rebuilding
========================

The views of both levels are written by ``make views`` from each level's
final database and stream, which it reads and never builds. Each corner's
timing model is written in an OpenROAD session of its own, from the SDC
with ``set_driving_cell`` left out, so that no model carries the port
driver or another corner's delays. The top's views land in
``build/qm_top/views`` and the partition's in ``build/qm_pipe/views``, with
the names listed below.

========================  ====================================  =====================================
View                      ``qm_top``                            ``qm_pipe``
========================  ====================================  =====================================
Stream                    ``qm_top.gds``                        ``qm_pipe.gds``
Abstract                  ``qm_top.lef``                        ``qm_pipe.lef``
Timing model, SS, TT, FF  ``qm_top_ss.lib``, ``_tt``, ``_ff``   ``qm_pipe_ss.lib``, ``_tt``, ``_ff``
Netlist                   ``qm_top.v``                          ``qm_pipe.v``
Parasitics, SS, TT, FF    ``qm_top_ss.spef``, ``_tt``, ``_ff``  ``qm_pipe_ss.spef``, ``_tt``, ``_ff``
Constraints, ``func``     ``qm_top_func.sdc``                   ``qm_pipe_func.sdc``
Constraints, ``shift``    ``qm_top_shift.sdc``                  ``qm_pipe_shift.sdc``
========================  ====================================  =====================================

The top's stream contains the partitions' streams. The top's netlist
instantiates ``qm_pipe`` four times, and the top's SPEF covers only the
top's own nets, so a flat analysis also reads ``qm_pipe.v`` and
``qm_pipe_*.spef`` for each instance. The three SPEF files of a level are
alike, because the kit has one set of extraction rules. Each SDC is the
level's constraint file as the timer reads it on the routed layout at SS,
with the register nearest the mean clock arrival named as each port delay's
reference pin, so it needs no helper script.

The make targets are listed below, with their times in run views 01 at two
threads.

============================  ================================================  =====
Target                        Writes                                            Time
============================  ================================================  =====
``make views``                The views of both levels                          8 min
``make views-pipe``           The partition's views                             3 min
``make views-top``            The top's views, and the partition's timing       5 min
                              models first where they are out of date
``make views REVISION=eco1``  The views of revision ``eco1`` from
                              ``build/qm_pipe_eco1`` and ``build/qm_top_eco1``
============================  ================================================  =====

A views target whose final database or stream is missing stops, and names
the missing file and what builds it. ``make gds-pipe`` builds the
partition's final database and stream (71 min at six threads from an empty
build, run pipe 10) and ``make gds-top`` the top's (its detailed route alone
took 109 min at eight threads, run top 05). A view is written again when
the final database, its stream, the view scripts or the constraints change.
``VIEW_THREADS`` sets the threads of the view sessions, 2 by default.

13. Open items
==============

The mended design is laid out again, one level at a time. The partition is
signed off on it (run pipe 17: SIGNOFF PASS, 28 passed). ``qm_top`` and
both revisions are not yet signed off on it; the README lists where each
build stands.

- The top's clock slew was 91.9 ps at TT at 20 pins of the buckets' level 16
  leaf against 60 ps (run top 15, RTL before the mends). The router takes
  leaf nets down to M2 and M3. The top's clock tree stage now cuts the
  level clocks into leaves of at most 8 registers (run top 16) and keeps
  each leaf's flops on one side of the spine's register files (run
  top 19), which at global route put the worst clock pin of the top's
  registers at 44.6 ps at SS; the routed figure is open.
- The top's static IR drop with 16 um bumps every 45.36 um is expected
  over its share of 1.0% (section 6), and is listed as pending.
- Skew over all core-clock flops (101.2 ps against 100 ps on run top 15;
  138.1 ps at global route on run top 19), and the partition's
  utilization against 46%, are open. A taller partition core for the
  utilization was tried and stopped at global route (run pipe 14).

No view has been read by a chip-level tool, and ``signoff`` judges the
partition's views only as the top's macro.
