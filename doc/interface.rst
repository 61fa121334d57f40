.. ===========================================================================
.. interface.rst : ports, formats and registers of the QM block
.. ===========================================================================

=====================================
QM Block Interface
=====================================

1. Overview
===========

The QM block receives one parsed-header descriptor per cycle on each of four
pipes, classifies it to a slice and queue, and sends an enqueue command to the
buffer manager. A shaper at the top grants one slice of one pipe per cycle.
The granted pipe picks a queue of that slice by weighted deficit round robin
(WDRR) and sends a dequeue command. The buffer manager returns the length of
every dequeued packet, which is charged to the queue's deficit and to the
shaper. Configuration is written and read over a register ring.

All core-clock ports are sampled and driven on the rising edge of ``clk``.
Ring ports use ``ring_clk``. A transfer on a valid/ready port takes place in a
cycle in which both valid and ready are high. A port without a ready accepts
every cycle in which valid is high. Fields marked reserved are ignored on
inputs and driven low on outputs.

2. Clocks, resets and test
==========================

The clock, reset and test ports are the same at both levels, except that the
partition's resets come already synchronized from the top.

=================  =====  ==========================================================
Port               Dir    Description
=================  =====  ==========================================================
``clk``            in     Core clock, 850 MHz (1.1764 ns)
``rst_n``          in     Core reset, active low. Asynchronous at ``qm_top``; a
                          synchronous, registered level at ``qm_pipe``
``ring_clk``       in     Register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in     Ring reset, active low. Asynchronous at ``qm_top``; a
                          synchronous, registered level at ``qm_pipe``
``scan_en``        in     Scan shift enable. Low in functional mode
``scan_in[7:0]``   in     Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7
                          on ``ring_clk``
``scan_out[7:0]``  out    Scan chain outputs
=================  =====  ==========================================================

2.1 Reset of each domain
------------------------

Each reset is synchronized once in ``qm_top`` (asynchronous assertion,
synchronous release, two stages) and then reaches the top's logic and every
partition through the same number of registers, so every level leaves reset
in the same ``clk`` (or ``ring_clk``) cycle. A reset pulse of any width,
shorter than one period included, resets every level.

Configuration belongs to the ring domain: the locator tables, the short
table, the slice map, the shaper's node and bucket settings and every
configuration register. Traffic state belongs to the core domain: queue
state, WDRR pointers, deficits, outstanding dequeues, the timing wheel,
bucket levels, node flags and credits.

The effect of each reset is listed below.

==============================  ============================================================
Event                           Effect
==============================  ============================================================
``rst_n`` alone asserted        Traffic state is cleared. The core then sweeps the queue-state
                                and wheel memories (about 130 cycles). Configuration is kept.
                                ``desc_ready`` and ``head_ready`` are seen low from the
                                fourth ``clk`` edge after assertion until the sweep ends
``ring_rst_n`` alone asserted   Ring-domain registers are cleared and ``ring_in_ready`` is low
                                from the fourth ``ring_clk`` edge after assertion until
                                release. The core sees the reset through a synchronizer
                                and sweeps the configuration memories and registers clear
                                (about 260 cycles), with ``desc_ready`` low. Traffic state is
                                kept, but descriptors classified after the sweep see empty
                                tables
Both asserted (power-up)        Both of the above
==============================  ============================================================

No port accepts a transfer while the logic behind it is in reset or sweeping.
The reset reaches that logic through the synchronizer and two registers, and
the ready output is itself a register, so a ready is seen low from the
fourth edge after the reset pin is asserted. A transfer accepted on the
first three edges is lost with the traffic state, which the buffer manager
discards at a core reset in any case (6.4).
A ring access to core state (any table, register or status word that lives
on ``clk``) while the core is in reset or sweeping completes with the error
bit set in its response.

3. Ports of ``qm_top``
======================

The block's pipe ports repeat for each pipe N from 0 to 3 and carry the
formats of section 5.

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``pN_desc_valid``          in     Descriptor valid
``pN_desc_data[255:0]``    in     Descriptor (5.1)
``pN_desc_ready``          out    Descriptor ready
``pN_enq_valid``           out    Enqueue command valid
``pN_enq_data[63:0]``      out    Enqueue command (5.2)
``pN_deq_valid``           out    Dequeue command valid
``pN_deq_data[31:0]``      out    Dequeue command (5.3)
``pN_head_valid``          in     Head length return valid
``pN_head_data[31:0]``     in     Head length return (5.4)
``pN_head_ready``          out    Head length return ready
``ring_in_valid``          in     Ring flit in valid
``ring_in_data[53:0]``     in     Ring flit in (5.8)
``ring_in_ready``          out    Ring flit in ready
``ring_out_valid``         out    Ring flit out valid
``ring_out_data[53:0]``    out    Ring flit out
``ring_out_ready``         in     Ring flit out ready
=========================  =====  =============================================

4. Ports of ``qm_pipe``
=======================

The partition has the pipe ports of one pipe without the ``pN_`` prefix, the
ports of section 2, and the ports to the shaper and the ring listed below.
Every partition port is registered at the pin inside the partition.

==========================  =====  ============================================
Port                        Dir    Description
==========================  =====  ============================================
``grant_valid``             in     Grant valid
``grant_slice[4:0]``        in     Granted slice (5.5)
``result_valid``            out    Result valid (5.6)
``result_data[27:0]``       out    Result
``event_valid``             out    Event valid (5.7)
``event_data[5:0]``         out    Event
``ring_in_valid``           in     Ring flit in valid, from the west neighbour
``ring_in_data[53:0]``      in     Ring flit in
``ring_in_ready``           out    Ring flit in ready
``ring_out_valid``          out    Ring flit out valid, to the east neighbour
``ring_out_data[53:0]``     out    Ring flit out
``ring_out_ready``          in     Ring flit out ready
==========================  =====  ============================================

5. Formats
==========

5.1 Descriptor
--------------

The descriptor is the parser's summary of one packet. The /48 locator key is
the top 48 bits of the destination address.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
127:0      ``dst_addr``      IPv6 destination address (the active SID)
159:128    ``handle``        Buffer manager's packet handle
162:160    ``tclass``        Traffic class of the outer header
165:163    ``inner_tclass``  Traffic class of the inner header
166        ``decap``         The packet is decapsulated at this node
255:167    reserved
=========  ================  ===================================================

5.2 Enqueue command
-------------------

One enqueue command leaves for every accepted descriptor, in descriptor
order, at most 10 cycles after the descriptor was accepted.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
31:0       ``handle``        Copied from the descriptor
39:32      ``queue``         Queue index in the pipe, equal to {``slice``, queue
                             select}
44:40      ``slice``         Matched slice, or the default slice on a miss
52:45      ``flex_algo``     Flex-algorithm of the matching entry, 0 on a miss
55:53      ``tclass``        Traffic class used for the slice map
56         ``miss``          No locator matched
57         ``short``         The match came from the short table
58         ``decap``         Copied from the descriptor
63:59      ``sequence``      Enqueue count of the pipe since the last core reset,
                             modulo 32
=========  ================  ===================================================

5.3 Dequeue command
-------------------

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
7:0        ``queue``         Queue to dequeue one packet from
15:8       ``tag``           Dequeue count of the pipe, modulo 256
31:16      ``number``        Dequeue count of this queue, modulo 65,536
=========  ================  ===================================================

5.4 Head length return
----------------------

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
15:0       ``length``        Length of the dequeued packet in bytes, 1 to 16,383
23:16      ``tag``           The ``tag`` of the dequeue command it answers
31:24      reserved
=========  ================  ===================================================

5.5 Grant
---------

A grant names one slice of the pipe that receives it. The pipe answers every
grant with exactly one response (5.6), at most 7 cycles after the grant left
the top's grant register.

5.6 Result
----------

A result flit carries a grant response, a length charge, or both. The flit is
valid when either part is.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
0          ``resp``          The flit carries a grant response
1          ``sent``          The grant produced a dequeue command
6:2        ``resp_slice``    Slice of the grant
7          ``charge``        The flit carries a length charge
12:8       ``charge_slice``  Slice of the dequeued queue
27:13      ``charge_len``    Returned length in bytes (15 bits)
=========  ================  ===================================================

5.7 Event
---------

An event tells the top that a slice has changed between able to send and not
able to send. A slice is able to send when one of its queues can send
(6.2). The pipe keeps a copy of what it last told the top for each slice and
sends an event whenever the present state differs from that copy, one event
per cycle. The slices are taken in rotation, starting above the last slice
reported, so each change is reported within 32 cycles.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
4:0        ``slice``         Slice
5          ``ready``         The slice is able to send
=========  ================  ===================================================

5.8 Ring flit
-------------

A ring flit is a request until a node serves it, and a response after.

=========  ================  ===================================================
Bits       Field             Description
=========  ================  ===================================================
31:0       ``data``          Write data, or read data in a response
47:32      ``address``       Word address within the target node
50:48      ``target``        Nodes still to pass: 0 for the top, 1 to 4 for pipes
                             0 to 3
51         ``write``         Write request
52         ``response``      Set by the node that served the request
53         ``error``         Set with ``response`` when the access failed
=========  ================  ===================================================

A node serves a request that arrives with ``target`` 0. It passes every
other request on with ``target`` lowered by one, and every response
unchanged, so no node needs an identity of its own. A served request is
replaced by its response, which travels on to the
block's ``ring_out``. A response keeps the request's ``address``, ``write``
and ``target``. Its ``data`` is the word read for a read answered without
``error``, the request's data for a write, and not defined for a read
answered with ``error``. A request to an address that
the node does not decode is answered with ``error`` set. The ring carries one flit per node at a time
in each register, and the order of responses is the order of their requests.

6. Rules of operation
=====================

6.1 Classification
------------------

The descriptor's key is looked up in the four ways of the locator table and
in the short table. Way W (0 to 3) is read at the set index H\ :sub:`W`\ (key),
an 8-bit linear hash: bit J of H\ :sub:`W` is the parity of the key ANDed with
mask M\ :sub:`W,J`. The masks are listed in section 8. A way hits when its entry
is valid and its 48-bit prefix equals the key. A /48 hit always wins over a
short hit. Among short entries the longest prefix length wins, and among
equal lengths the lowest index wins. A short entry of length L matches when
the top L bits of its prefix equal the top L bits of the key, so length 0
matches every key. A length above 48 is taken as 48. Should two ways hold the
same prefix, the lowest way wins; the ring's writer never places one twice.
With no hit, the default slice is used and ``miss`` is set.

The slice map is read at {``slice``, ``tclass``}. Its entry gives the queue
select (3 bits) and the weight (8 bits) of the queue {``slice``, queue select}.
Every class that maps to one queue must be given the same weight; the queue
takes the weight of its latest enqueue.

6.2 Scheduling
--------------

A queue can send when it holds a packet, its weight is not zero and its
deficit is positive. On a grant for slice S, the pipe dequeues from the first
queue of S, at or after the slice's pointer, that can send, and sets the
pointer to that queue. With no such queue the response has ``sent`` low.

A dequeue does not change the deficit. Each returned length is subtracted
from the deficit of the queue that it belongs to, and the deficit may go
negative, which is carried. When a slice has queues that hold packets with a
non-zero weight but none of them can send, the pipe adds weight x 16,384
bytes to the deficit of each of those queues, in rotation order from the
pointer, and then moves the pointer on by one. This is repeated until one of
them can send. A queue of weight zero is never served. Each refill uses the
weight that the queue holds when that refill is made, and an enqueue's weight
is held from at most 48 cycles after its enqueue command.

6.3 Shaping
-----------

Node N of the shaper is slice N mod 32 of pipe N / 32. A node is due when
its slice is able to send, it has fewer than 4 grants awaiting a response,
its pipe has fewer than 16 grants whose length is not yet charged at the
top, its wheel slot has passed and its slice's bucket level is not negative.
The top grants one due node per cycle, in round-robin order.

Every charge subtracts the length from the slice's bucket and computes the
node's wait as length x cost + debt, in 2\ :sup:`-12` slot units. A wait of
less than one slot leaves the node due, with the fraction kept as debt, and
so does a wait of less than two slots decided in the last cycle of a slot,
with the whole wait kept as debt. A longer one inserts the node into the timing wheel at that many slots from
the current slot, at most 127, and the rest is kept as debt. A charge for
a node that is already waiting in the wheel adds length x cost to the debt
and leaves the wheel as it is. When a node's slot is read while its debt is
one slot or more, the node is inserted again for the debt (at most 127
slots) instead of becoming due. Every charge is so waited for exactly once,
and the long-run rate holds for waits longer than one turn. A node sends at
most 4,096 / cost bytes per slot. The cycles from its becoming due to its
first charge are not counted, so a node whose waits are short against them
sends less. A slot lasts 4 cycles. Every slot adds the
bucket's fill to its level, up to its burst.

6.4 Buffer manager
------------------

The buffer manager must keep the following rules.

- It applies each pipe's commands in the order in which they leave the pins,
  and an enqueue before a dequeue of the same cycle.
- It returns exactly one length for each dequeue command, in the order of
  the dequeue commands, with the command's ``tag``.
- When the block's core reset is asserted, it discards every length that it
  holds for dequeue commands sent before the reset, and every packet queued
  for the pipe. It sends no length while ``head_ready`` is low.

The pipe never sends a dequeue command that counts a packet whose enqueue
command has not already left. The pipe drops a length whose ``tag`` is not
the oldest outstanding dequeue's, or that arrives with no dequeue
outstanding, and counts it in the status word (7.1). The pipe's ``tag``
counter is kept through a core reset, so lengths from before the reset never
match, and the first tag after a reset need not follow the last one seen.
The configuration sweep clears the counter while no dequeue is outstanding.
A grant whose queue was emptied by the dequeue just before it answers with
``sent`` low.

7. Registers
============

Every register is 32 bits wide. Entries wider than 32 bits are written as
several words: the last word of an entry writes the whole entry with the
earlier words held from their own writes. Reads return the stored word. Bits
outside the fields must be written as 0.

7.1 Pipe registers
------------------

The pipe's registers are listed below by word address.

=================  ==========================  =========================================
Address            Name                        Contents
=================  ==========================  =========================================
0x0000-0x07FF      Locator entry               Address bits 10:9 way, 8:1 set, 0 word.
                                               Word 0: prefix[31:0]. Word 1 (writes):
                                               [15:0] prefix[47:32], [23:16] flex_algo,
                                               [28:24] slice, [31] valid
0x0800-0x08FF      Slice map entry             Address bits 7:3 slice, 2:0 class.
                                               [2:0] queue select, [10:3] weight
0x0900-0x09FF      Short entry                 Address bits 7:2 entry, 1:0 word.
                                               Word 0: prefix[31:0]. Word 1:
                                               [15:0] prefix[47:32]. Word 2 (writes):
                                               [5:0] length, [13:6] flex_algo,
                                               [18:14] slice, [31] valid
0x0A00             Configuration               [4:0] default slice
0x0A01             Status (read only)          [7:0] dropped lengths (saturating,
                                               cleared by the core reset)
=================  ==========================  =========================================

Every ring access to the pipe's core takes one cycle of the lookup pipeline,
in which ``desc_ready`` is low. The staging words are shared by all entries
of a table, so the words of one entry must be written in order with no
other entry's words between them. A write to a read-only word, or an access
to an address not listed, is answered with ``error`` set. Short entries beyond
``SHORT_ENTRIES`` read as zero and ignore writes.

7.2 Top registers
-----------------

The top's registers are listed below by word address.

=================  ==========================  =========================================
Address            Name                        Contents
=================  ==========================  =========================================
0x0000-0x007F      Node cost                   [15:0] cost per byte in 2^-12 slots;
                                               0: the node is not rate limited
0x0080-0x009F      Bucket                      [15:0] fill per slot in 1/16 bytes,
                                               [31:16] burst in 64-byte units; a fill
                                               of 0 disables the bucket
0x00C0             Status (read only)          [0] the core is in reset or
                                               sweeping
=================  ==========================  =========================================

8. Constants
============

The hash masks of the four ways are given below, bit J from 0 to 7, as 48-bit
hexadecimal values.

=====  ==============================================================================================================
Way    Masks M(W,0) to M(W,7)
=====  ==============================================================================================================
0      ad8a0c0041f4 ae82121e4f14 8f9c725652af 3be51101a923 3c7af13c3217 bff021b48eb1 ef8a0ded4a27 43cf31cf77fc
1      a86ba4b2edf7 858c80db2102 37a9c508610d 1b729da7a465 d0a9262ad5b2 6f7882d4be9d faeb04c9b5c1 e3a1a02a8773
2      827b64639f69 2fed4612b18a d8d9aaecc23f 2d6d129c3a55 2fb76e0ac5b4 949eab704ec4 f542682cee90 ab788632d11e
3      871825a22c0e 3a41b1854a97 d437935d44c9 3b9cbb12f2aa 91790018b5c0 091dfeba17f7 a8be4f478d23 2a76b7cb0cb2
=====  ==============================================================================================================

The other constants are listed below.

==========================  ======  ===================================================
Constant                    Value   Meaning
==========================  ======  ===================================================
Weight unit                 16,384  Bytes added to a deficit per unit of weight
Node grant limit            4       Grants to one node awaiting their response
Pipe charge limit           16      Grants of one pipe whose length is not yet charged
Slot                        4       Cycles per timing-wheel slot
Wheel size                  128     Slots
``SHORT_ENTRIES``           17      Short-table entries per pipe (8 to 24)
==========================  ======  ===================================================

9. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

=============================================  ===================================================
Requests                                       Outcome
=============================================  ===================================================
Enqueue, dequeue and length return on one      All three are applied. A dequeue never counts an
queue in one cycle                             enqueue of the same cycle; the queue is seen to
                                               hold that packet from the next cycle on
Updates of two queues that share a memory      All are applied. Every queue-state memory has one
row, in one cycle                              writer, and each write masks the other queue's half
Back-to-back updates of one queue              Each update sees the result of the one before
Table write during a lookup of the same set    A descriptor accepted before the cycle in which
                                               ``desc_ready`` is low for the write sees the old
                                               entry; one accepted after sees the new one
Wheel insert into the slot being read          The node is due at once; no insert is lost
Wheel insert into a slot already read in this  The slot's stale word is rewritten with the
turn                                           node's bit alone, and the node waits for that
                                               slot in the next turn
Result and event for one node in one cycle     Both are applied, the event after the result
Two or more length charges at the top in one   Each pipe's charges wait in their own queue and
cycle                                          are applied one per cycle in round-robin order;
                                               none is lost
Ring access to core state during a core reset  The access completes with ``error`` set and
or sweep                                       writes nothing. An access that took effect
                                               before the reset or sweep began (its write made
                                               or its read taken) completes without ``error``
Ring reset during a ring access                The access is dropped with the ring's registers
=============================================  ===================================================
