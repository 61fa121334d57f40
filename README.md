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
routing run pipe 08 repeated with a denser supply mesh: the locator match
and configuration logic between the four locator ways in the west, the
queue state, deficit unit and WDRR pick around the queue-state memories in
the east.

## RTL freeze

The RTL is frozen at commit ea08e05 (the dequeue tag cleared from the
pointers); the top's RTL has not changed since commit fbda2c1. Both levels
were taken through layout from this RTL. A later RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and results

Each figure names the run that made it and the commit of the files it was
built from. Timing is at SS (0.63 V, 100 C) in `func` with 5% derates and
35 ps setup uncertainty; hold at FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `signoff run signoff/qm_pipe.toml` | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed | pipe 08 | 483ad22 |
| Routed setup slack, `qm_pipe` | not negative | +0.557 ps (signoff) | pipe 08 | 483ad22 |
| Routed hold slack, `qm_pipe` | not negative | +1.081 ps (signoff) | pipe 08 | 483ad22 |
| Static IR drop, `qm_pipe` | at most 2.0% | 1.00% VDD, 0.65% VSS (signoff) | pipe 08 | 483ad22 |
| Partition utilization | 46% (own check: within 2 points) | 47.69% (signoff) | pipe 08 | 483ad22 |
| Partition clock skew / insertion (partition alone) | budget about 250 ps inside | skew 81.0 ps (signoff); insertion 234.8 to 326.2 ps (flow report) | pipe 08 | 483ad22 |
| SLVT share, `qm_pipe` | own check | 0% (32,133 cells, 3.4% LVT) | pipe 08 | 483ad22 |
| Partition power (workload) | stated | 71.06 mW (estimate: SRAM power is the specification's) | pipe 08 | 483ad22 |
| Partition die / core | | 125.712 x 149.04 um = 18,736 um2 die outline; core 121.824 x 146.88 um = 17,893.5 um2 (signoff reads die 19,073 um2 with the pin extension) | pipe 08 | 483ad22 |
| Top die | plan about 526 x 189 um | 549.072 x 199.8 um | top 01 G, top 02 | 70e5740 |
| Global-route overflow, `qm_top` | 0 | 0 | top 02 | 3557643 |
| Setup at global route, `qm_top` (flow report) | not negative | -342 ps, 2,124 endpoints, worst in `u_shaper` | top 02 | 3557643 |
| Flat clock insertion / skew over all `clk` flops (flow estimate at the top) | at most 595 ps / 100 ps | 522.7 to 640.0 ps, skew 117.3 ps at global route | top 02 | 3557643 |
| `signoff run signoff/qm_top.toml` | SIGNOFF PASS | not run on a routed top yet | | |
| Descriptor to enqueue command | at most 10 cycles | 7 | signoff bench | 483ad22 |
| `bench_grants_per_cycle` / `bench_descriptors_per_cycle` | at least 1.0 | 1 / 1 | signoff bench | 483ad22 |
| All traffic in one slice | one grant a cycle | 0.999 | signoff bench | 483ad22 |
| One queue per pipe | at least 149 M dequeues/s | 0.246 a cycle, 209 M/s | signoff bench | 483ad22 |
| Locator table fill | stated | 991 of 1,024 (minimum over 20 seeds) | model | 276f8b9 |
| Late changes | at most 3% of instances | eco1 +165 cells (0.58%), eco2 about 20 cells (estimates) | eco estimate | 200235d |

## Status

Closed:
- `qm_pipe` is signed off: `signoff run signoff/qm_pipe.toml` gives
  SIGNOFF PASS on the final database and GDS of run pipe 08 (commit
  483ad22), with an empty pending list and its figures in
  `runs/signoff.csv`. The scan chains of the partition shift through in
  the gate-level simulation of its final netlist, and no control output is
  unknown after reset in the four-state run (`make scan-shift-pipe
  xsim-pipe`; the damaged inputs fail).
- The RTL of both levels, the reference model, the bench (16 items, 99% of
  lines and branches at both levels; coverage runs in CI), constraints by
  level and mode with every exception's reason, and the late changes as
  RTL patches (`eco/`).
- The partition's hand-off views: LEF abstract, Liberty at SS, TT and FF
  each written in a session of its own from an SDC without
  `set_driving_cell`, netlist, SPEF and SDC (`make views-pipe`).

Open:
- `qm_top` has been placed, given its clock tree and routed globally without
  overflow on the views of run pipe 08 (run top 02). Detailed routing was
  running when this README was written; fill, GDS and the top's
  `signoff run` have not run, so the top is not signed off and its misses
  are not yet in `signoff/pending`.
- Top timing: setup misses by 342 ps at global route in the top's own
  shaper logic (2,124 endpoints). The setup repair inside the incremental
  global route stopped with GRT-0228, and was taken out of that stage.
- Flat clock insertion 522.7 to 640.0 ps and skew 117.3 ps (flow estimate
  at global route) break the 595 ps and 100 ps limits; the partition pins
  are reached at about 353 ps.
- The project's own checks (flat timing, flat skew and insertion, SLVT,
  utilization with channels, IR sum) have run only on earlier databases
  (run checks 01); they are to run on the routed top. The partition's
  utilization, 47.69%, is within the 2-point tolerance.
- Review case C7: after a cold start with every slice backlogged, the
  highest slices wait about 400 cycles for their first dequeue; the bench
  allows 800 cycles during its warm-up.

Nothing but `qm_pipe` is signed off; only SIGNOFF PASS signs a level off.

## Documents

- `doc/specification.rst`: the design, pipelines, memories, floorplan, clocking, power grid and the derivation of sizes and margins.
- `doc/interface.rst`: ports, formats, registers and rules of operation, with the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the tests that cover them.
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
| `make -k own-checks gate-checks` | The project's own layout and gate-level checks on the final layouts; the `-fails` targets run them on damaged inputs |
| `make ci` | The CI test: the model's self-checks, `signoff --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff --early` at both levels |
| `make place-pipe` | `qm_pipe` from RTL through detailed placement, a database per stage under `build/qm_pipe/` |
| `make place-top` | `qm_top` through placement on the partition's views |
| `make check-floorplan check-floorplan-fails` | The floorplan and scan targets on the placed partition, and the same check on a damaged copy, which must fail |
| `make picture-pipe` | The placement picture |

`build/` may be a link to a folder outside the checkout. A stage is rerun when
the content of its inputs changes, not their dates.
