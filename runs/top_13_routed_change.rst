.. ===========================================================================
.. top_13_routed_change.rst : routed change with its libraries in order
.. ===========================================================================

=====================================================================
Run top 13: routed change with the libraries in order; FAIL
=====================================================================

Run top 12's top was taken again from its Vt-swapped database
(``5_5_swap``, unchanged) through ``5_6_eco``, ``5_8_swap``,
``5_9_supply``, ``6_1_fill`` and ``6_final`` at eight threads, with the top
files of commit a803a82. Two changes to the routed change decided it:

- Its libraries are read before its constraints. On run top 12 it read the
  SRAM-flavour library after them, when OpenSTA had linked the netlist, so
  the port buffers of that flavour and its own hold cells were untimed in
  its hold search (``p0_desc_data[144]`` had no timed path). Read in order,
  a session on run top 12's layout timed that input at -3.0 ps, against
  sign-off's -3.5 ps.
- Its detailed route holds every unchanged net as fixed special wiring and
  routes only the changed nets, those whose wires crossed a new cell on M1
  to M3, in one round of eight passes (``held_wires.tcl``). Decap gives
  way only around the new cells, in windows that grew from 2 um to 6 um
  when the new cells did not fit (DPL-0036), and the gaps take filler.

The stages reported::

    qm_top: 19 of 501 clock leaves over 50.0 ps at SS split, 19 buffers added
    qm_top: 307 hold cells added, 0 endpoints left under target at FF
    qm_top: 1156 held nets with wires over new cells freed
    qm_top: routed change: 19 clock buffers and 307 hold cells added (326 cells), 0 moved, 1821 nets routed again
    qm_top: stage 5_6_eco written in 2818 s            (peak 18.8 GB)
    qm_top: pass 0, 1 failing endpoints, 22 cells swapped to a faster flavour
    qm_top: pass 1, 1 hold misses, 0 cells swapped to SRAM Vt

Of the hold cells, 283 went ahead of partition inputs. The route went from
3,953 markers after its first pass to 9 after its eighth (shorts on M2, M6
and M7 among them); those were left for sign-off. Two earlier attempts of
this run stopped inside the router in a second round that freed the nets
named by the markers (DRT-0218 on a freed net's stored guides, then
DRT-0053 with guides laid along the old wire), so the stage now runs one
round. The flow's timing after the Vt swaps read setup +0.11 ps and hold
-3.25 ps at one endpoint that no swap could take.

Sign-off
========

``signoff run signoff/qm_top.toml --record -j 8`` on this layout
(runs/top_13_signoff.txt)::

    SIGNOFF FAIL qm_top (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.3 ps; drc failed on 412 corner and edge spacing markers on M2 to
M5 in the same region as the routing violations (67 M2.S.6, 297 M3.S.6, 46
M4.S.2, 2 M5.S.2); clock slew 71.2 ps at TT at 4 pins of the level 0 leaf
half (73.7 ps on run top 12). Ir, electrical, equiv, crossings, bench,
gatesim, coverage, mutants and macros pass. ``make scan-shift-top
xsim-top`` on this netlist pass.

==============================  ==================  ==========================
Figure                          Top 12              Top 13
==============================  ==================  ==========================
Hold at partition inputs, FF    -3.5 ps (7 ends)    met
Hold slack, FF (worst)          -3.5 ps             -3.1 ps (1 end, scan SI)
lvs                             pass                FAIL, 3 shorts
routing (sign-off's rules)      pass                FAIL, 578 violations
drc (deck)                      pass                FAIL, 412 markers
Setup slack, SS func            +4.2 ps             +0.3 ps
Clock slew at TT (limit 60)     73.7 ps, 4 pins     71.2 ps, 4 pins
==============================  ==================  ==========================

Hold at the partitions' inputs is met. The one miss left is a scan input
inside the buckets (``g_level[24].value[10]`` to
``g_lane[5].operand_level[1]/SI``, -3.1 ps), which the change timed above
its 1 ps target on estimated wires and which read -3.25 ps on the routed
ones, where no swap reached it.

The three shorts of lvs are route markers that the single round left:
each joins a clock net that was held (``clknet_0`` of the buckets' level
clocks 26, 13 and 3) to a net that was routed beside it. The router reads a
held net as fixed wiring and could not move it, and the eight passes did
not move the new wire off it. A second pass would need the nets of the
markers freed and routed again, which the router did not survive here.

The routing check found 578 violations of the router's rules, corner
spacing on M2 to M4 and end-of-line rules on M3 to M5 most of them, nearly
all between a new wire and a held clock net, in the buckets' region where
the hold cells and split leaves stand. Sign-off notes that it held nets
with a non-default rule to the LEF's spacing. The router checks its own
wires against held wiring less strictly than against its own wires, so
its 9 markers were far from the deck's count. Holding wires is therefore
an option of the stage (``TOP_ECO_HELD_WIRES``), off by default, and the
default route works the whole die as on run top 12, which routed clean;
that default, with the libraries in order, has not been run yet.

The top of run top 12 stays the cleaner layout (lvs, drc and routing pass
there); neither is signed off.

.. image:: qm_top_routed.png
