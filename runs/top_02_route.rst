.. ===========================================================================
.. top_02_route.rst : the top's clock tree and routing on the signed-off views
.. ===========================================================================

====================================================
Run top 02: clock tree and routing of the top
====================================================

The top was rebuilt from synthesis on the views of run pipe 08 (abstract,
Liberty at SS, TT and FF each from a session of its own, netlist, SPEF and
SDC), with the flow of commit 3557643 at five threads. Figures are from the
flow's own reports: timing at SS in ``func`` with global-route parasitics,
clock arrivals at SS.

=============  =================================================================
Stage          Figures
=============  =================================================================
3_4_placed     repair from WNS -234.8 ps (ideal clocks, 2,102 endpoints)
4_1_cts        partition clock pins 317.4 to 319.3 ps; top registers 515.0
               to 574.7 ps; flat insertion 487.7 to 597.0 ps, skew 109.3 ps
4_2_repair     setup repair at both corners, 19 minutes; worst hold -28.1 ps
4_3_hold       hold repaired to +9.8 ps at FF
5_1_grt        overflow 0; setup -342 ps in ``func`` (worst
               ``u_shaper/reinsert[0]``); partition clock pins 352.4 to
               354.1 ps; flat insertion 522.7 to 640.0 ps, skew 117.3 ps
5_2_hold       hold repair at FF from -18.7 to +14.9 ps
5_3_drt        running when this record was written
=============  =================================================================

The first attempt stopped at 5_1_grt: ``repair_timing`` inside the
incremental global route ended with GRT-0228 (an edge usage of 65,535 at
one gcell against a limit of 3,300). That repair was taken out of the
stage, so the setup misses stand as measured. The ``worst slack max``
lines of the stage logs (down to -3,012 ps) are in the flow's own mode, in
which ``scan_en`` reaches the clock gates and scan pins at the functional
period; no sign-off mode does that.

The clock reaches the partitions' pins 35 ps later at global route than
after the tree, and the flat insertion and skew break the specification's
595 ps and 100 ps. Not run yet: detailed routing to its end, fill, GDS,
the top's ``signoff run`` and the project's own checks on the routed top.
