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

The routed top of run top 05, before the edge ECO: the four partitions (grey) on the south
strip, the shaper's buckets, charge pipe, wheel and queues in the centre
cluster above them, the register files of the charge pipe beside it.

## Revisions

The frozen design is the default build. The two late changes of the
QM Block Specification (section 10) are scripted stages on the routed
partition, and both await their owners' approval (`eco1` the launch
customer, `eco2` the parser owner). Only SIGNOFF PASS signs a level off.

| Revision | `qm_pipe` | `qm_top` | Instances added or moved | Runs | Commit |
|---|---|---|---|---|---|
| frozen | **SIGNOFF PASS**, 28 passed | not signed off: SIGNOFF FAIL, 19 passed, on the layout of run top 06; run top 09 (all fixes below) had passed global route without overflow and with setup met when these figures were taken | none | pipe 12, top 06 | 0312f24, 67a8a2c |
| `eco1` | **SIGNOFF PASS**, 29 passed; setup +1.7 ps, hold +9.8 ps | not run | 350 added, 53 moved, 0 removed | eco 04 | abeec1a |
| `eco2` | not signed off: SIGNOFF FAIL, 28 passed; electrical fails at 36 pins over the slew limit (0.45 ns against 0.32), which the slew stage of 2d8e87d buffers; that route and its sign-off had not ended | not run | 283 added, 1 moved, 60 removed | eco 05 | 169a62a |

Both late changes ran on the routed partition of run pipe 12. Their
stages rerun on whatever database `make gds-pipe` leaves.

## RTL freeze

The RTL was frozen at commit ea08e05 and both levels were taken through
layout from it. Three changes have been made since, each for a reason from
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

## Targets and results

Each figure names the run that made it and the commit of the files it was
built from. Timing is at SS (0.63 V, 100 C) in `func` with 5% derates and
35 ps setup uncertainty; hold at FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `signoff run signoff/qm_pipe.toml` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | pipe 12 | 0312f24 |
| Routed setup slack, `qm_pipe` | not negative | +10.066 ps (signoff) | pipe 12 | 0312f24 |
| Routed hold slack, `qm_pipe` | not negative | +3.888 ps (signoff) | pipe 12 | 0312f24 |
| Static IR drop, `qm_pipe` | at most 2.0% | 0.78% (signoff) | pipe 12 | 0312f24 |
| Partition utilization | 46% (own check: within 2 points) | 47.69% (signoff) | pipe 12 | 0312f24 |
| Partition clock skew (partition alone) | budget about 250 ps inside | skew 78.4 ps, port skew 44.4 ps, latency 257.9 ps (signoff) | pipe 12 | 0312f24 |
| Partition power (workload) | stated | 71.06 mW (estimate: SRAM power is the specification's) | pipe 12 | 0312f24 |
| Partition die | at most 19,760 um2 (goal) | 126.576 x 151.200 um = 19,138 um2 | pipe 12 | 0312f24 |
| Spare gates in the partition | stated | 38 groups, 304 gates and 38 ties, 0.19% of the core | pipe 12 | 0312f24 |
| `signoff run signoff/qm_top.toml` | SIGNOFF PASS | **SIGNOFF FAIL**, 19 passed; open: equiv, rtl, crossings, drc, slack, clocks, electrical, ir | top 06 | 67a8a2c (flow), 0312dac (sign-off) |
| Top die | at most 115,800 um2 (goal) | 550.800 x 201.960 um = 111,240 um2 (top 06); 551.232 x 201.960 um = 111,327 um2 on the partition of run pipe 12 | top 06, top 08 | 67a8a2c, 1c1483d |
| Routed setup slack, `qm_top` | not negative | -130.4 ps, 386 endpoints (signoff); +7.0 ps, TNS 0, after the global route's setup repair with the C5 selects, and global route without overflow (flow figures) | top 06, top 09 | 67a8a2c, 2d0598c |
| Routed hold slack, `qm_top` | not negative | -3.4 ps, 4 endpoints (signoff) | top 06 | 67a8a2c |
| Static IR drop, `qm_top` | at most 1.0% | 6.51% VDD, 4.97% VSS fed from its pins outside the partitions; 2.13% / 1.47% with the bump array over the die (signoff `--only ir` on top 06's database) | top 06, top 07 | 67a8a2c, 330d1ed |
| IR drop of both levels added (own check) | at most 3.0% | 7.51% VDD, 5.62% VSS | checks 02 | 67a8a2c |
| Top clock (its own registers) | slew at most 60 ps | skew 74.1 ps, insertion 456 ps, slew 78.7 ps at 13 pins (signoff) | top 06 | 67a8a2c |
| Flat clock insertion / skew over all `clk` flops (own check, SS) | at most 595 ps / 100 ps | 450.1 to 568.6 ps, skew 118.5 ps; at the tree on pipe 12, 483.4 to 589.4 ps, skew 105.9 ps (flow estimate) | checks 02, top 08 | 67a8a2c, 1c1483d |
| Flat timing, both levels in sta (own check) | not negative | setup -130.4 ps (SS func); hold -1.4 ps (FF func), -0.3 ps (FF shift) | checks 02 | 67a8a2c |
| SLVT share (own check) | at most 35% | top 11.55%, partitions 0%, block 3.14% | checks 02 | 67a8a2c |
| Utilization, channels, strip (own check) | 46% within 2 points; channels at most 12 um | 47.7%; channels 9.936 um, empty; 17 items pass | checks 02 | 67a8a2c |
| Cells of all levels | plan about 131,000 | 142,029 (signoff) | top 06 | 67a8a2c |
| Top routing | clean | router and lvs clean; 4 deck markers of rule M5.W.3, since traced to the partition's 48 nm clock pin | top 06 | 67a8a2c |
| Descriptor to enqueue command | at most 10 cycles | 7 | signoff bench | 0312f24 |
| `bench_grants_per_cycle` / `bench_descriptors_per_cycle` | at least 1.0 | 1 / 1 | signoff bench | 0312f24 |
| All traffic in one slice | one grant a cycle | 0.999 | signoff bench | 0312f24 |
| One queue per pipe | at least 149 M dequeues/s | 0.246 a cycle, 209 M/s | signoff bench | 0312f24 |
| Coverage | at least 90% | 99.3% / 99.3% lines / branches (`qm_pipe`), 99.6% / 99.6% (`qm_top`) | func 04 | b7180a2 |
| Mutants | | `qm_pipe` 29 of 30, control 20 of 20; `qm_top` 28 of 30, control 19 of 20 (survivors argued in the specification's verification section) | func 04 | b7180a2 |
| Locator table fill | stated | 991 of 1,024 (minimum over 20 seeds) | model | 276f8b9 |
| Late change `eco1`, cells added or moved | at most 847 (3%) | 350 added, 53 moved (314 at the points of change, the rest by repair); routed clean; setup +1.7 ps, hold +9.8 ps | eco 04 | abeec1a |
| Late change `eco2`, cells added or moved | at most 847 (3%) | 283 added (223 copied with 10 flops, 60 by hold repair), 1 moved, 60 removed; routed clean; setup +10.2 ps, hold +9.0 ps | eco 05 | 169a62a |
| Late changes, bench on the patched RTL | pass; directed runs fail on the frozen RTL | both pass bench, coverage and mutants; every directed phase fails on the frozen RTL and passes on the patched one | eco 03, eco 04 | abeec1a |

## Status

Closed:
- `qm_pipe` is signed off: `signoff run signoff/qm_pipe.toml` gives
  SIGNOFF PASS on the final database and GDS of run pipe 12, rebuilt with
  the ring fix, M9 straps on the top's pitch, spare gates and a one-track
  clock pin, with its figures in `runs/signoff.csv`.
- The shaper's setup path of run top 06 is closed in the RTL (waiting flag
  registered in C5, its selects beside the node flags), with a review of
  the new pipeline (cases S1 to S7) and directed runs for each case (run
  func 04). The top's ring node registers the busy level ahead of its
  synchronizer. Ring writes met by a core reset follow one rule at both
  levels (run func 04).
- The top's flow: scan order as the RTL declares, the M9 mesh over the
  partitions with a bump array, a balanced clock trunk to the partition
  pins (313.9 to 314.6 ps at the tree), leaf clusters of at most 12 flops,
  repeaters on long nets, and M5 supply kept clear of the partitions' edges
  (runs top 07 and top 08). No routed top has been judged with them yet.
- Hand-off views of both levels (`make views`, run views 01) and the
  integration notes (`doc/integration.rst`).
- Both late changes as patches, scripted stages, directed runs that fail
  on the frozen RTL, and sign-off configurations with `[frozen]` tables.

Open:
- `qm_top` is not signed off. The last judged layout is run top 06
  (SIGNOFF FAIL); every row in `signoff/pending` names its fix and says it
  is not yet judged. Run top 09 builds the top with all fixes on the
  partition of run pipe 12: no global-route overflow and setup +7.0 ps
  after the global route's repair; its detailed route had not ended when
  this was written.
- The top's IR drop with the bump array is 2.13% VDD, 1.47% VSS against
  1.0%, worst in the spine at a clock buffer 4 um along the M1 and M2
  rails from the nearest VDD strap in the node tables' SRAM channel, and at
  the spine's east end (run top 07); the grid there needs more M5.
- Flat skew: the partition's own registers spread 169.6 to 274.8 ps behind
  its pin, 105 ps on their own, so the flat skew at the tree is 105.9 ps
  against 100 ps however the top is balanced (run top 08). The partition's
  tree must be tightened and the partition rebuilt.
- `eco1` is signed off at the partition (run eco 04). `eco2` fails only
  the slew limit on its run eco 05 database, where the copy hung 31 loads
  on one register; the slew stage buffers them, and its route and sign-off
  had not ended. Neither revision has a top sign-off yet.
- The node-state assertion of review case S1 (every waiting node has
  exactly one way back) is not written; it needs internal state that the
  testbench may not reach.
- Review case C7: after a cold start with every slice backlogged, the
  highest slices wait about 400 cycles for their first dequeue; the bench
  allows 800 cycles during its warm-up.
- `qm_top` mutants: survivors 2, 23 and 97 change no checked output; the
  `qm_pipe` read-enable survivor changes no output (specification,
  verification section).
- Detailed routing of the top takes about two hours and each late change's
  route about 90 minutes at their thread counts on a shared machine, so a
  full `make signoff` takes about six hours.

Nothing but `qm_pipe` is signed off.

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
| `make signoff` | Every level from RTL to GDS, then `signoff run --record` at both levels and the own checks |
| `make gds-pipe`, `make gds-top` | Each level to GDS, a database per stage under `build/` |
| `make views` | The hand-off views of both levels from their final databases, in `build/qm_pipe/views` and `build/qm_top/views`; `REVISION=eco1` or `eco2` reads that revision's build folders |
| `make -k own-checks gate-checks` | The project's own layout and gate-level checks on the final layouts; the `-fails` targets run them on damaged inputs |
| `make ci` | The CI test: the model's self-checks, `signoff --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff --early` at both levels |
| `make place-pipe` | `qm_pipe` from RTL through detailed placement, a database per stage under `build/qm_pipe/` |
| `make place-top` | `qm_top` through placement on the partition's views |
| `make check-floorplan check-floorplan-fails` | The floorplan and scan targets on the placed partition, and the same check on a damaged copy, which must fail |
| `make picture-pipe` | The placement picture |

`build/` may be a link to a folder outside the checkout. A stage is rerun when
the content of its inputs changes, not their dates.
