# QM block: SRv6 slice queue mapper

The QM block classifies the parsed-header descriptors of a 400 Gb/s DPU's four
pipes to a flex-algorithm slice and a queue, keeps the state of 256 queues per
pipe, and schedules dequeues by weighted deficit round robin within each slice
under a slice shaper with a 128-slot timing wheel. It runs at 850 MHz on
ASAP7. The block is built as two hardened levels: the partition `qm_pipe`,
placed four times, and the top `qm_top`, which holds the shaper, the grant
arbiter, the register-ring master and the reset synchronizers.

![qm_pipe routed, cells coloured by unit](runs/qm_pipe_routed.png)

The picture shows the routed partition of run pipe 07, whose placement and
routing runs pipe 08 to 10 repeated with a denser supply mesh: the locator
match and configuration logic between the four locator ways in the west,
the queue state, deficit unit and WDRR pick around the queue-state memories
in the east.

![qm_top routed, cells coloured by unit](runs/qm_top_routed.png)

The routed top of run top 15: the four partitions (grey) on the south
strip, the shaper's buckets, charge pipe, wheel and queues in the spine
above them, with the wheel's register files west of the centre cluster and
the node tables' east of it.

## Revisions

The frozen design is the default build. The two late changes of the
QM Block Specification (section 10) are scripted stages on the routed
partition, and both await their owners' approval (`eco1` the launch
customer, `eco2` the parser owner). Only SIGNOFF PASS signs a level off.

| Revision | `qm_pipe` | `qm_top` | Instances added or moved | Runs | Commit |
|---|---|---|---|---|---|
| frozen | **SIGNOFF PASS**, 28 passed (run pipe 13; again from an empty build in run clean 02, the same figures) | not signed off: **SIGNOFF OPEN**, 28 passed; open: clocks only (clock slew 91.9 ps at TT at 20 pins against 60, in `signoff/pending`); the top with a clock tree leaf limit of 8 (run top 16) is being built in run clean 02 | none | pipe 13, clean 02, top 15 | 6d7aa6c (pipe 13), 78f890d (clean 02), 63bc745 (top) |
| `eco1` | **SIGNOFF PASS**, 29 passed, with `--record` on run pipe 13 (run eco 07; points fixed in fac5f8c, kept nets timed from the start's routed wires in c4c433d): setup +2.7 ps, hold +9.5 ps; 30 passed again on this build's GDS | not signed off: **SIGNOFF OPEN**, 29 passed, with `--record` (run eco 10); open: clocks only (the frozen top's clock slew, in `signoff/pending`); setup +3.9 ps, hold +6.0 ps, IR 0.82%, drc clean | partition: 332 added, 63 moved, 0 removed; top: none added or moved (route kept, 8 freed nets routed again) | eco 07, eco 10 | c97e056 (partition), 9087b81 (top) |
| `eco2` | **SIGNOFF PASS**, 29 passed, with `--record`; setup +7.2 ps, hold +5.3 ps (run eco 09, the ECO stage of c4c433d on run pipe 13); directed runs and scan shift pass | not signed off: **SIGNOFF OPEN**, 29 passed, with `--record` (run eco 10); open: clocks only (the frozen top's clock slew, in `signoff/pending`); setup +3.9 ps, hold +6.0 ps, IR 0.82%, drc clean | partition: 249 added, 2 moved, 62 removed, 123 resized; top: 18 hold cells added, 0 moved | eco 09, eco 10 | 42d2e4f (partition), 9087b81 (top) |

The late changes are stages on the routed partition and rerun on whatever
database `make gds-pipe` leaves. The top of a revision is the frozen top's
final database with its partitions moved onto the revised abstract, its
supply stripes cut back and its wires taken off where they meet the
revised obstructions, and a routed change of its own on the revised
partition's views (hold cells, routes clear of the revised obstructions),
streamed with the revised partition's stream and judged on its views
(`make eco1-top`,
`signoff/qm_top_eco1.toml`, the same for `eco2`). Those configurations and
the revisions' design files are written by `scripts/revision_configs.py`
from the frozen ones.

## RTL freeze

The RTL was frozen at commit ea08e05 and both levels were taken through
layout from it. Five changes have been made since, each for a reason from
a report or a failing test:

- The shaper registers the node's waiting flag in C5 for the decision in C6
  (setup of run top 06 missed by 130.4 ps through a 128-way select in C6).
  Behaviour at the ports is unchanged cycle for cycle.
- The top's ring node registers the core's busy level once ahead of its
  synchronizer (crossings of run top 06).
- The ring nodes of both levels answer an access that took effect before a
  core reset without error, and one stopped before it with error and no
  write (the `core_reset` run's writes met by a reset, run func 04).
- The C5 selects of the shaper sit beside the node flags, and only the node
  number goes to the charge pipeline (global-route overflow of run top 08).
- The refill unit takes the waiting slices in rotation, not lowest first
  (design review case C7: the directed run `refill_load` starved the
  highest slices of each pipe for 20,000 cycles, run func 05).

## Targets and results

Each figure names the run that made it and the commit of the files it was
built from. Timing is at SS (0.63 V, 100 C) in `func` with 5% derates and
35 ps setup uncertainty; hold at FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `signoff run signoff/qm_pipe.toml` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed (`--record`) | pipe 13 | 6d7aa6c |
| The same from an empty build (`make signoff` in a clean clone) | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed, every figure equal to run pipe 13's | clean 02 | 78f890d |
| Routed setup slack, `qm_pipe` | not negative | +7.161 ps (signoff) | pipe 13 | 6d7aa6c |
| Routed hold slack, `qm_pipe` | not negative | +3.827 ps (signoff) | pipe 13 | 6d7aa6c |
| Static IR drop, `qm_pipe` | at most 2.0% | 0.80% (signoff) | pipe 13 | 6d7aa6c |
| Partition utilization | 46% (own check: within 2 points) | 48.78% (signoff); own check **FAIL** at 48.8% | pipe 13 | 6d7aa6c |
| Partition clock skew (partition alone) | budget about 250 ps inside | skew 69.1 ps, port skew 31.9 ps, latency 253.0 ps, slew 45.0 ps (signoff) | pipe 13 | 6d7aa6c |
| Partition power (workload) | stated | 71.66 mW (estimate: SRAM power is the specification's) | pipe 13 | 6d7aa6c |
| Partition die | at most 19,760 um2 (goal) | 127.008 x 151.200 um = 19,204 um2 | pipe 13 | 6d7aa6c |
| Spare gates in the partition | stated | 38 groups, 304 gates and 38 ties, 0.19% of the core | pipe 12 | 0312f24 |
| Partition scan shift and four-state run (own gate-level checks) | pass; damaged copies fail | pass; both damaged copies fail | pipe 13 | 1e148d0 |
| `signoff run signoff/qm_top.toml` | SIGNOFF PASS | **SIGNOFF OPEN**, 28 passed (`--record`); open: clocks (clock slew, pending entry); not signed off | top 15 | 63bc745 |
| Top die | at most 115,800 um2 (goal) | 551.664 x 201.960 um = 111,414 um2 | top 11 | 41aa471 |
| Routed setup slack, `qm_top` | not negative | +4.2 ps SS `func` and `shift` (signoff) | top 15 | 63bc745 |
| Routed hold slack, `qm_top` | not negative | +6.0 ps FF `func` and `shift`, at an SRAM read enable; every partition and scan input met (signoff) | top 15 | 63bc745 |
| Slew, capacitance, fanout, `qm_top` | within Liberty and 0.32 ns | none over, worst data slew 0.302 ns at SS (signoff electrical) | top 15 | 63bc745 |
| Static IR drop, `qm_top` | at most 1.0% | 0.81% VDD, 0.82% VSS with the bump array and the reinforced spine supply (signoff; 2.08% / 1.39% on run top 11) | top 15 | 63bc745 |
| IR drop of both levels added (own check) | at most 3.0% | 1.61% VDD, 1.57% VSS (pass) | pipe 13, top 15 | 66c9b88 |
| Top clock (its own registers) | slew at most 60 ps at TT | slew **91.9 ps** at 20 pins of the buckets' level 16 leaf, leaves left whole (signoff); best 71.2 ps at 4 pins with 19 leaves split (run top 13), five attempts in all | top 15 | 63bc745 |
| Top clock, leaf limit of 8 registers (sixth attempt) | slew at most 60 ps at TT | level-clock pins 36.1 ps at SS at global route, against 84.9 ps at the default limit of 15 (trial on run top 15's placement); with far-flop buffers, worst top clock pin 62.9 ps at SS at global route (96.4 ps without, run clean 02's placement); routed figures not yet taken | top 16 | 1c6fbd4, 83f6c5e |
| Flat clock insertion / skew over all `clk` flops (own check, SS) | at most 595 ps / 100 ps | insertion 561.5 ps; skew **101.2 ps (FAIL)** over 20,391 flops | pipe 13, top 15 | 66c9b88 |
| Flat timing, both levels in sta (own check) | not negative | setup +4.2 ps (SS func and shift); hold +3.8 ps (FF func), +6.0 ps (FF shift) (pass) | pipe 13, top 15 | 66c9b88 |
| Top scan shift and four-state run (own gate-level checks) | pass | pass on the top 15 netlist; both damaged copies fail | top 15 | 66c9b88 |
| SLVT share (own check) | at most 35% | worst level 8.20% (pass) | pipe 13, top 15 | 66c9b88 |
| Utilization, channels, strip (own check) | 46% within 2 points; channels at most 12 um | **FAIL**: partition 48.8%; channels 9.072 um and empty, strip pass | pipe 13, top 15 | 66c9b88 |
| Top routing | clean | router 0 (sign-off's rules), deck 0 of 258 rules, lvs pass (signoff) | top 15 | 63bc745 |
| Top routing, change with scan-input hold cells | clean | **FAIL**: router stuck at 500 markers (84 shorts) in the buckets' rows; not signed off | top 14 | a4f1b3e |
| Cells of all levels | plan about 131,000 | 142,029 (signoff) | top 06 | 67a8a2c |
| Descriptor to enqueue command | at most 10 cycles | 7 | signoff bench | 6d7aa6c |
| Longest wait of a backlogged slice, steady refill load | at most 400 cycles | 264 cycles (`bench_refill_load_wait_max`) | func 06, pipe 13 | 6d7aa6c |
| `bench_grants_per_cycle` / `bench_descriptors_per_cycle` | at least 1.0 | 1 / 1 | signoff bench | 6d7aa6c |
| All traffic in one slice | one grant a cycle | 0.999 | signoff bench | 6d7aa6c |
| One queue per pipe | at least 149 M dequeues/s | 0.246 a cycle, 209 M/s | signoff bench | 6d7aa6c |
| Coverage | at least 90% | 99.4% / 99.3% lines / branches (`qm_pipe`), 99.6% / 99.6% (`qm_top`) | func 06 | 6d7aa6c |
| Mutants | | `qm_pipe` 29 of 30, control 20 of 20; `qm_top` 28 of 30, control 19 of 20 (survivors argued in the specification's verification section) | func 06 | 6d7aa6c |
| Locator table fill | stated | 991 of 1,024 (minimum over 20 seeds) | model | 276f8b9 |
| Late change `eco1`, cells added or moved | at most 847 (3%) | 350 added, 53 moved (314 at the points of change, the rest by repair); routed clean; setup +1.7 ps, hold +9.8 ps | eco 04 | abeec1a |
| Late change `eco2`, cells added or moved | at most 847 (3%) | 286 added (223 copied with 10 flops, 60 by hold repair, 3 slew buffers), 1 moved, 60 removed; routed clean; setup +4.8 ps, hold +9.2 ps | eco 06 | ea52b58 |
| Late changes, bench on the patched RTL | pass; directed runs fail on the frozen RTL | both pass bench, coverage and mutants; every directed phase fails on the frozen RTL and passes on the patched one | eco 03, eco 04 | abeec1a |

## Status

The partition's figures above are from run pipe 13 (commit 6d7aa6c),
repeated to the digit by run clean 02 (commit 78f890d), the
top's from run top 15 (the routed top of run top 11 with its routed
change, files and sign-off at commit 63bc745), eco2's partition's from run
eco 09 (commit 42d2e4f), and both revision tops' from run eco 10 (files of
commit 9087b81). Own checks name their run and commit in the table.

Closed:
- `qm_pipe` is signed off: SIGNOFF PASS, 28 passed, with `--record`, on
  the final database and GDS of run pipe 13, and again from an empty build
  folder by `make signoff` in a clean clone of commit 78f890d (run
  clean 02), with every figure equal to run pipe 13's. Its scan chains shift through
  and its four-state run passes at gate level; both checks fail on their
  damaged copies.
- Both late changes are signed off at the partition on run pipe 13:
  `eco1` SIGNOFF PASS, 29 passed (run eco 07, 332 added, 63 moved) and
  `eco2` SIGNOFF PASS, 29 passed (run eco 09, 249 added, 2 moved). The
  directed runs of both fail on the frozen RTL and pass on the patched one,
  and both revised netlists shift through every chain (runs eco 07 and
  eco 09, repeated on commit 0ba8eb0's files).
- `qm_top` passes every check but clocks (run top 15, SIGNOFF OPEN, 28
  passed): setup +4.2 ps at SS and hold +6.0 ps at FF in both modes,
  every partition and scan input included; routing, drc and lvs clean;
  IR drop 0.81% VDD and 0.82% VSS; electrical, equivalence, RTL,
  crossings, macros, the bench on its netlists, gate-level simulation,
  mutants and coverage. The hold misses of runs top 12 and 13 are closed:
  the routed change read the SRAM-flavour library after its constraints
  (fixed in commit dea3f34), and splitting clock leaves moved the buckets'
  scan paths (leaves are now left whole, commit 63bc745).
- Review case C7 is fixed (refills in rotation, run func 06).

Open:
- `qm_top` is not signed off: its clock slew is 91.9 ps at TT at 20 pins of
  the buckets' level 16 leaf against 60 ps (run top 15, in
  `signoff/pending`). Five attempts missed: smaller leaf clusters (runs
  top 09, 10), faster leaf buffers (run top 11), leaf splits after routing
  (runs top 12, 13: best 71.2 ps, but the halves' skew cost 3.1 ps of hold
  at a scan input) and three-way cuts with hold cells at the scan inputs
  (run top 14: the route stuck at 500 markers in those rows). The cause
  is now found (run top 16): the tree builder clusters registers only on
  nets of more than 200, so each of the shaper's 32 gated level clocks (28
  registers) was cut into two leaves of 13 to 16 registers over about
  25 x 35 um, which the clustering settings never reached. The sixth
  attempt sets the tree builder's leaf limit to 8 through OpenROAD's
  Python interface (`flow/scripts/top_cts.py`): on run top 15's placement
  the level-clock pins read 36.1 ps at SS at global route instead of
  84.9 ps. The top is being rebuilt with it in run clean 02 (the tree
  stage reproduced the trial exactly); its route, routed change and
  sign-off had not ended when this was written, so the pending entry
  stays. At its global route the level clocks read at most 34.4 ps at
  SS, but two leaves of the spine's own clustered tree span 104 and 74 um
  (96.4 and 68.1 ps). The top's tree stage now gives flops more than
  35 um from their leaf buffer a buffer of their own, as the partition's
  does (commit 83f6c5e, after run clean 02's files): on a copy of that
  placement the worst top clock pin reads 62.9 ps at SS at global route,
  4 pins over 60 (run top 16), which is still at risk against 60 ps at TT
  after routing. That commit moves the partition's own far-flop pass into
  the shared procedure; rerun on run clean 02's placement, the partition's
  tree stage matched it message for message but ended its last
  legalization 0.2 um of HPWL apart (the stage's run-to-run variation), so
  the partition too must be routed and signed off again at that commit.
- The revision tops are not signed off, for the frozen top's clock slew
  alone, which they keep with its placement and tree (pending entries
  `qm_top-eco1:clocks:slew/*/TT` and `qm_top-eco2:clocks:slew/*/TT`).
  Both are SIGNOFF OPEN with 29 passed and `--record` (run eco 10, files
  of commit 9087b81, supply ends cut to two pitches): eco2's top with 18
  hold cells ahead of `desc_data[163..165]`, eco1's with its route kept
  and the 8 nets that its start freed routed again; setup +3.9 ps, hold
  +6.0 ps, IR 0.82%, routing, lvs and drc clean for both. eco1's
  partition GDS passed again on this build (30 passed). Own checks of
  eco2 on its final run: flat timing pass
  (setup +3.9 ps, hold +5.3 ps at FF), insertion 562.9 ps, SLVT 8.19%
  and IR sum 1.61% / 1.57% pass, flat skew 102.8 ps FAIL, utilization
  FAIL (48.9%, and eco2's 10 new flops make one partition chain 545 long
  against 536 to 537, spread 9). Scan shift and four-state runs pass at
  both levels of both revisions on their final netlists, and their
  damaged copies fail. Own checks of eco1 on its final run: flat timing
  pass (setup +2.7 ps at SS, hold +6.0 ps at FF), insertion 562.4 ps,
  SLVT 8.20% and IR sum 1.61% / 1.57% pass, flat skew 102.3 ps FAIL,
  utilization FAIL (49.1%).
- The revision tops' first starts failed and are recorded in run eco 10:
  the frozen DEF over the revised abstract left nets unannotated in
  timing; the frozen database with both sets of obstructions failed the
  abstract comparison, and its supply stripes, which run into the
  partitions wherever the frozen abstract left M6 open, shorted with
  eco2's new partition wires (4 routing shorts, one VDD-to-VSS short in
  lvs); cut to M6's minimum spacing, two stripe ends in eco1's top then
  broke M6.S.2 (six drc markers). The start now moves the partitions onto
  the revised abstract and cuts those stripes back, and a stage after the
  route cuts them to two routing pitches.
- The other own checks pass on run top 15: flat timing (setup +4.2 ps at
  SS, hold +3.8 ps at FF), insertion 561.5 ps, SLVT 8.20%, IR sum 1.61%
  VDD and 1.57% VSS.
- The same read order (SRAM-flavour library after the first constraints)
  stands in the top's `5_5_swap` stage and the partition's routed repair
  stage, so their own timing would leave out any cell of that flavour
  already in their input database; sign-off times every cell, and neither
  stage has been changed or rerun.
- `flow/scripts/top_revision_start.tcl` and `top_revision_clear.tcl`
  each build the index of the obstructions that the frozen abstract lacks
  and cut supply shapes along it (the start to the minimum spacing, the
  later stage to two pitches); folding both into one file changes the
  start and reruns each revision's whole-die route, which has not been
  done. Their via-of-box lines repeat a passage of
  `top_routed_eco.tcl`, a frozen stage's script.
- `flow/scripts/held_wires.tcl` repeats its wire-path walk in two
  procedures; the held-wire route is an option that is off.
- `qm_top` mutants: survivors 2, 23 and 97 change no checked output; the
  `qm_pipe` read-enable survivor changes no output (specification,
  verification section).
- The shaper's node-state check runs on the top's bench of the frozen RTL
  and of both late changes (`make ci`, `make eco1-runs`, `make eco2-runs`),
  and a copy with the damaged shaper trips it in each; the partition has no
  shaper, so its bench has none.
- One `make signoff` from a clean checkout has not yet run to its end.
  Run clean 01 signed off the
  partition (27 passed, no locked limits beside that clone) and was
  stopped twice by the out-of-memory killer in the top's routed change
  beside both late changes' partition routes, then by a restart of the
  machine, which emptied its build. Since then the heavy steps hold one
  lock, the late changes' partitions wait for the frozen top, and the
  flow's own make runs one step at a time (its synthesis had run twice at
  once under the job server and broken its memory report). Run clean 02,
  a clean clone of commit 78f890d beside the locked limits, signed off
  `qm_pipe` (SIGNOFF PASS, 28 passed, the figures of run pipe 13) and was
  building the top when this was written. The whole run, with both late
  changes and their tops, takes about 13 hours of heavy steps one at a
  time, more than one working session, so it ends only where its build
  folder outlives the session. Release 1.0 is not tagged: the top is not
  signed off, and the clean run has not ended.
- The partition's utilization is 48.8% against 46% within two points
  (own floorplan check). The floorplan sizes the core at 46% of the
  synthesized area, and repair, the clock tree, hold cells and spares add
  6.1% to it; sizing for all of that exceeds the outline goal of
  19,760 um2. A core 16 rows taller (run pipe 14, 19,752 um2) was tried
  and stopped at global route: setup 14.8 ps short at the WDRR pointers,
  whose queue-state files moved up, and a far-flop clock buffer of the
  configuration entries 233 ps slow at FF (hold -259 ps at their scan
  inputs). It is not in the build.
- Flat skew over all 20,391 `clk` flops is 101.2 ps against 100 ps (own
  check on run top 15). The partition alone spreads its registers over
  74.5 ps at SS (241.8 to 316.3 ps from its clock pin, timed in sta on its
  own parasitics without derates, on run clean 02's views; the latest is
  one configuration entry on a far-flop buffer, 2.9 ps after the next),
  and the partition pins agree within 0.7 ps at the clock tree stage of
  run clean 02. Within the partition the ungated leaves differ by 70 ps:
  the earliest (leaf 15, queue-state flags) takes 32.9 ps in its leaf
  stage and the latest (leaves 12 and 13, the other queue-state flags)
  88.8 ps, on the branch that also feeds the queue-state files' clock
  buffers (one of them 114 ps to its pin). Tightening that branch means a
  partition rebuild. Which registers set the flat extremes in the new top
  is read from its own check, which has not run yet.

Only `qm_pipe` (runs pipe 13 and clean 02) and both late changes' partitions on run pipe 13 are signed off; every top, frozen and revised, is SIGNOFF OPEN on clock slew alone (runs top 15 and eco 10).

## Documents

- `doc/specification.rst`: the design, pipelines, memories, floorplan, clocking, power grid and the derivation of sizes and margins.
- `doc/interface.rst`: ports, formats, registers and rules of operation, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
- `doc/integration.rst`: pins, clocks, port budgets, supply, resets, ring, scan and views, for placing and connecting the block.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs these tools, as installed on the ASAP7 machine image:
`signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout's Python module (`$PYTHON_EXE`) and Python 3.

| Command | What it does |
|---|---|
| `make signoff` | Every level from RTL to GDS, both late changes and the top of each revision, then `signoff run` on every level of every revision (`--record` for the frozen design) with the own and gate-level checks of each; three steps at a time, routes and top-wide analyses one at a time (about 30 GB at most); prints each step's verdict from `build/signoff/status` |
| `make eco1-pipe`, `make eco1-top` | A late change on the routed partition, and the frozen top over the revised partition with its own routed change, streamed and with its views; the same for `eco2` |
| `make gds-pipe`, `make gds-top` | Each level to GDS, a database per stage under `build/` |
| `make views` | The hand-off views of both levels from their final databases, in `build/qm_pipe/views` and `build/qm_top/views`; `REVISION=eco1` or `eco2` reads that revision's build folders |
| `make -k own-checks gate-checks` | The project's own layout and gate-level checks on the final layouts; the `-fails` targets run them on damaged inputs |
| `make ci` | The CI test: the model's self-checks, the revision configurations against the frozen ones (and a changed copy, which must fail), the node-state check and its damaged case, `signoff --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff --early` at both levels |
| `make place-pipe` | `qm_pipe` from RTL through detailed placement, a database per stage under `build/qm_pipe/` |
| `make place-top` | `qm_top` through placement on the partition's views |
| `make check-floorplan check-floorplan-fails` | The floorplan and scan targets on the placed partition, and the same check on a damaged copy, which must fail |
| `make picture-pipe` | The placement picture |

`build/` may be a link to a folder outside the checkout. A stage is rerun when
the content of its inputs changes, not their dates.
