.. ===========================================================================
.. pipe_07_full_pass.rst : partition rebuilt for the first full pass
.. ===========================================================================

===================================================
Run pipe 07: grid, clock tree and routing rebuilt
===================================================

The partition was rebuilt from synthesis after the dequeue tag fix (commit
ea08e05) with the grid, clock-tree and port-buffer changes of commit
5fa60be, and taken through routing, the routed repair stage, fill and GDS.
The sign-off misses of run pipe 05 gave the changes:

- The power grid joins M5 to M9 layer by layer through new M7 straps, and
  each macro carries its own M6 and M7. The M5-to-M8 stacks, whose 1.5 um
  tall M6 pads broke M6.W.2, are gone. With the flow's own analysis on the
  placed database (flat supplies on the M9 pins, activity 0.2) the worst
  drop fell from 1.45% VDD and an unjoined VSS mesh to 0.70% and 0.71%.
- The clock tree uses leaf clusters of up to 30 sinks and 60 um, the SRAM
  buffers sit beside their leaf buffer instead of at the macro pin, and the
  far flops of a leaf get a buffer of their own (five leaves, 17 flops).
  Setup is repaired in ``func`` after the tree.
- Every port has a buffer.

Stage figures are at SS in ``func`` with the specification's derates and
uncertainty. Hold is at FF.

===========  ========================  ==========  ========  ==========  ================  =========
Stage        Setup WNS / TNS (ps)      Hold (ps)   Overflow  Router DRC  Insertion, skew   Run time
===========  ========================  ==========  ========  ==========  ================  =========
3_4_placed   +6.2 / 0 (ideal clocks)   not judged  --        --          --                6 min
4_1_cts      +11.8 after repair        --          --        --          256-339, 83 ps    8 min
5_1_grt      -34.5 / -81               --          0         --          264-351, 88 ps    6 min
5_2_drt      -40.6 / -162              +0.2        --        0           229-315, 85 ps    56 min
5_3_repair   +3.7 / 0                  +0.2        --        --          229-315, 85 ps    1 min
===========  ========================  ==========  ========  ==========  ================  =========

Insertion is from the partition's clock pin to its flops, with routed or
estimated parasitics at SS. The SRAM clock pins arrive at 254 to 318 ps.
Detailed routing ran at six threads and went from 12,412 markers after its
first pass to none.

The worst path at global route and after detailed routing is the one of run
pipe 04, from a gated configuration register into the match stage::

    -40.6  u_config/gen_short[7].entry[52]  ->  u_loc_match/d3_short_flex[5]

The gated register is clocked 44 ps after the capturing flop. The routed
repair stage swaps the cells of each failing path from RVT to LVT, which
keeps every outline, pin and wire (44 cells, +3.7 ps). A second detailed
route after placement edits was tried on the database of run pipe 04 and
broke down, with 500,000 markers after its first pass, because the router
kept the old wires as obstructions.

Two faults of the flow were found by sign-off on the first GDS of this run
and fixed without touching the routing. Extraction had run in the session
that wrote the repaired database, which drops the router's patches (17,000
min-area markers and 9,000 via enclosures), and KLayout cut the extension
off a 3 nm wire tail. Extraction now runs in a session of its own, and such
tails are dropped from the DEF that is streamed.

The layout picture ``qm_pipe_routed.png`` shows the routed partition with
its cells coloured by unit.

Sign-off
========

``signoff run signoff/qm_pipe.toml -j 4 --record`` ran in full on the final
database and GDS of this run (flow of commit 0308f59, RTL of commit
ea08e05). The verdict was SIGNOFF FAIL with 25 checks passed. The one real
miss was the static IR drop, VSS 3.81% and VDD 2.73% against 2.0%, worst
at the queue-state SRAMs in the east column. ``drc`` and ``record`` failed
only on pending rows that nothing failed under any more (the M6.W.2 markers
of run pipe 05 and the missing record row). Among the checks that passed:
slack, clocks, electrical, routing, lvs, drc rules, gatesim, bench (16 of
16 items), coverage, mutants, power and equiv. ``--record`` wrote the
partition's figures of this run to ``runs/signoff.csv``.

The database of this run did not survive a change of build machine; run
pipe 08 rebuilt the partition from the committed files with the wider mesh.
