.. ===========================================================================
.. top_06_edge_eco.rst : strap ends cut back at the partitions' edges
.. ===========================================================================

=========================================================
Run top 06: strap ends at the partitions' edges, by ECO
=========================================================

All routing, drc and lvs misses of run top 05 lay on M5 at the partitions'
north and south edges. pdngen ends the top's VSS straps on M5 96 nm outside
each partition, and at 36 places such an end lies over a partition's M5
pin (``result_data[10]`` of ``u_pipe0`` at x = 98.076 um under the strap at
97.980 to 98.100 um, for example). A route cannot leave such a pin past the
strap end, and the router stopped at 47 to 54 violations from its sixth
pass on::

    violation type: Metal Spacing
        srcs: net:result_data\[10\] net:VSS
        bbox = (98.0640, 157.7150) - (98.0880, 157.7760) on Layer M5

The stage ``5_6_edge`` now follows the Vt swaps on the routed database of
run top 05 (flow of commit 67a8a2c, eight threads). It cuts those 36 strap
ends back to 0.4 um from the edge, with the 29 vias in the cut pieces; the
straps keep their other vias to M6. The wires of the 259 signal nets on
partition pins within 0.3 um of a cut end are removed, and those nets are
routed again by the incremental global route and the detailed router. The
clock nets keep their wires. The route ended with no violation after four
passes, in 56 minutes.

``signoff run signoff/qm_top.toml -j 8 --record`` on the new GDS, with the
configuration and bench of commit 0312dac and the pending list of run top
05, gave::

    SIGNOFF FAIL qm_top (not signed off): 19 passed; failed: routing, ir,
    lvs; open: equiv, rtl, crossings, drc, slack, clocks, electrical

Routing and lvs failed only because their pending rows had nothing left
to cover; those rows have since been removed. Of the deck's markers, the
four of rule M5.W.3 at two places of the partitions' south edges remain;
they were in run top 05 too, and their cause has not been read.

==========================  ===================  ===================
Figure                      Top 05               Top 06
==========================  ===================  ===================
Router violations           52                   0
Shorts (lvs)                3                    0
Deck markers judged         28                   4
Setup slack, SS             -130.2 ps            -130.4 ps
Hold slack, FF              -3.7 ps (7)          -3.4 ps (4)
Static IR drop VDD / VSS    0.98% / 0.91%        6.51% / 4.97%
Power (workload, TT)        43.6 mW              327.8 mW
==========================  ===================  ===================

The IR drop and power of run top 05 leave out the partitions: its levels
check found no verdict of the partition, whose own run was still going, so
the four partitions drew no current. In this run each partition draws its
own run's 71.0 mW, and the drop reaches 45.6 mV on VDD in the middle of
``u_pipe2``. The top's supply pins lie on its own M9 straps outside the
partitions, so each partition is fed only from its north and south ends.
Supply pins or bumps over the partitions' M9 are needed; the flow does not
place them yet.

All levels hold 142,029 cells. ``top_06_signoff.txt`` holds the verdict
lines and each failing or open item.
