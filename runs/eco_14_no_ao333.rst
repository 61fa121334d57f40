.. ===========================================================================
.. eco_14_no_ao333.rst : eco1 without AO333, routed with the whole block
.. ===========================================================================

===================================================================
Run eco 14: eco1 without AO333, routed with the whole block
===================================================================

``make eco1-pipe`` with the files of commit e82ec3d (six threads), on run
pipe 17's final database, beside runs top 20 and eco 13, then
``signoff run signoff/qm_pipe_eco1.toml -j 4``.

Change
======

Run eco 11's 2,162 markers were placed against the change's cells: 1,700
lay on or within 0.3 um of an added cell, 1,435 of them at its 208 AO333
cells (about seven a cell). The partition's own netlist has no AO333.
Commit 9d1c0f8 builds the change from cells that the partition uses: each
of the 128 event sums gets an AO221 on the frozen AO33's output, which
adds both queues' zero-weight backlog and takes the AO33's loads, and the
zero-weight pick sums two products to an AO33. Commit b8e3065 routes the
change with the whole block from the start (run eco 13's record).

ECO stage
=========

::

    qm: 466 cells added at the points of change
    qm: 466 cells copied in, 561 dead cells removed
    qm: all 5170 endpoints match the revised netlist on 4096 random patterns
    qm: eco1 counts: 472 cells added, 41 moved, 87 resized, 561 removed, 1984 nets rerouted, 174 endpoints changed, 0 new registers

Setup with the new cells placed read -79.80 ps, against -102.40 ps with
the AO333 cells (run eco 12), and +5.40 ps after the stage's repair. The
new global route had no overflow. The detailed route converged where runs
eco 11 and eco 12 had not:

=====  ==========  ==============================
Pass   Violations  Run eco 12 (AO333), same pass
=====  ==========  ==============================
0      14,131      15,677
1      2,562       4,626
2      2,115       4,068
3      92          not reached
4      10
5, 6   6
7      0
=====  ==========  ==============================

The stage took 9,074 s (peak 20.1 GB, the route about 100 minutes). The
slew stage found no new load over the limit. The routed repair made 296
setup swaps and read 130 hold misses (worst -90.93 ps), of which Vt swaps
mended seven; 123 stayed.

Sign-off
========

``signoff run signoff/qm_pipe_eco1.toml -j 4`` (logs in
build/signoff/qm_pipe_eco1), 2,568 s::

    SIGNOFF FAIL qm_pipe-eco1 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults


- ``frozen``, ``equiv``, ``lvs``, ``crossings``, ``grid``, ``parasitics``,
  ``corners`` and the other early items passed: the change stays within
  the instance limit and matches its RTL.
- ``slack`` failed on hold: 58 endpoints at SS, 105 at TT and 123 at FF,
  worst -89.97 ps at FF, all scan inputs in ``u_config``'s short-entry
  registers (``gen_short[7].entry[17]`` to ``gen_short[6].entry[35]/SI``).
- ``electrical`` failed on slew: 29 pins over 0.32 ns at SS (worst
  ``u_config/place6265/A`` at 0.446 ns), 11 at TT and FF in
  ``u_loc_match`` (0.34 to 0.37 ns).

- ``record`` failed because the revision's figures in runs/signoff.csv
  are those of run eco 07, before the mends (cell area 4,489.8 against
  4,642 um2, cells changed 395 against 513), and two bench figures are
  not in the file. The run was not recorded, since it did not pass.
- ``mutants`` passed with two survivors of the revision's bench listed:
  ``u_sched.u_deficit.request[2]`` stuck at 1 (``qm_deficit.sv`` line 293)
  and ``u_sched.u_queue_state.zero_weight[133]`` stuck at 0 in the event
  unit's sendable logic (``qm_event.sv`` line 24). Neither has a better
  test yet.

The whole-block route took the wires of the clock tree off with every
other net's and routed them again from a new global route, so the skews
and wires for which the partition's own stages had repaired hold and slew
(run pipe 17: +5.3 ps of hold, no slew over) no longer hold. In the worst
hold path the capture clock's branch
``clknet_0_u_config/gen_short[6].entry_clk`` carried 50.4 fF at FF, against
32.2 fF in run pipe 17's sign-off, and the next clock buffer's stage took
129.7 ps: the capture flop's clock came 124 ps after the launch flop's. The ECO stage
has no hold repair after its route. The next build keeps the clock nets'
wires through the whole-block route and repairs hold and slew on the
routed change.
