.. ===========================================================================
.. top_15_routed_change.rst : routed change with clock leaves left whole
.. ===========================================================================

=====================================================================
Run top 15: routed change with leaves whole; SIGNOFF OPEN (28)
=====================================================================

Run top 12's top was taken again from its Vt-swapped database
(``5_5_swap``, unchanged) through ``5_6_eco``, ``5_8_swap``,
``5_9_supply``, ``6_1_fill`` and ``6_final`` at eight threads, with the top
files of commit 63bc745: the libraries read ahead of the constraints, the
route over the whole die, a hold target of 8 ps at partition and scan
inputs and 1 ps elsewhere, and clock leaves over 50 ps at SS reported and
left whole (run top 14's splits had moved the buckets' scan paths, and the
hold cells they then needed stuck its route).

The stages reported::

    qm_top: 0 of 501 clock leaves over 50.0 ps at SS split, 0 buffers added
    qm_top: 253 hold cells added, 0 endpoints left under target at FF
    qm_top: 506 nets routed again
    [INFO DRT-0199]   Number of violations = 399.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (fifth pass)
    qm_top: routed change: 0 clock buffers and 253 hold cells added (253 cells), 0 moved, 506 nets routed again
    qm_top: stage 5_6_eco written in 4144 s            (peak 22.2 GB)
    qm_top: 0 setup swaps
    qm_top: pass 0, 0 hold misses, 0 cells swapped to SRAM Vt
    worst slack max 4.50
    worst slack min 6.10

Of the hold cells, 251 went ahead of partition inputs and 2 ahead of scan
inputs; 19 leaves over 50 ps at SS were left whole. The route ended clean
after five passes, and the Vt-swap stage found nothing to do.

Sign-off
========

``signoff run signoff/qm_top.toml --record -j 7`` on this layout, with the
files of commit 63bc745 (runs/top_15_signoff.txt)::

    SIGNOFF OPEN qm_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==========================
Figure                          Top 13              Top 15
==============================  ==================  ==========================
Setup slack, SS func            +0.3 ps             +4.2 ps
Hold slack, FF (worst)          -3.1 ps (scan SI)   +6.0 ps (macro read enable)
lvs                             FAIL, 3 shorts      pass
routing (sign-off's rules)      FAIL, 578           pass (0)
drc (deck, 258 rules)           FAIL, 412 markers   pass
IR drop VDD / VSS               pass                0.81% / 0.82%
Clock slew at TT (limit 60)     71.2 ps, 4 pins     91.9 ps, 20 pins (open)
==============================  ==================  ==========================

Every check but clocks passes: slack in both modes at SS, TT and FF,
electrical (worst data slew 0.302 ns against 0.32), equiv, rtl,
crossings, ir, drc, lvs, routing, macros, bench, gatesim, coverage and
mutants. Clocks is open only on its pending entry: the slew at TT is
91.9 ps at 20 pins of the buckets' level 16 leaf
(``g_level[16].value[13]``), which the five attempts listed in the entry
did not bring under 60 ps without costing hold or routing. The top is
therefore not signed off; only SIGNOFF PASS signs a level off.

.. image:: qm_top_routed.png
