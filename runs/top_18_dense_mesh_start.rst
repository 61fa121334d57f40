.. ===========================================================================
.. top_18_dense_mesh_start.rst : the top on the signed-off partition, to global route
.. ===========================================================================

==================================================================
Run top 18: the top on run pipe 17's partition, to global route
==================================================================

``make gds-top`` with the files of commit b1cf47f took the mended top from
synthesis through global route on the views of run pipe 17 (eight
threads, beside both revisions' ECO routes and CI), and was stopped at
its global-route setup stage.

==============  ==========================================================  =======
Stage           Figures from the stage log                                  Time
==============  ==========================================================  =======
``2_3_grid``    60 bumps every 45.36 um (eight M9 pairs), 244 VDD and 160   79 s
                VSS feed points
``3_4_placed``  func at placement (``make report-top``): setup -1.02 ps,    168 s
                45,803 own cells, SLVT 5.1%, 76.0% of the core
``4_1_cts``     leaf limit 8; flat insertion on clk at SS 486.7 to          112 s
                596.3 ps, skew 109.6 ps
``4_2_repair``  1,192 setup endpoints at -75.0 ps before repair             2,090 s
``4_3_hold``                                                                2,144 s
``5_1_grt``     no overflow (M7 0.60% used over the die); flat insertion    610 s
                on clk at SS 452.5 to 664.2 ps, **skew 211.6 ps**; top
                registers 491.2 to 664.2 ps, partition clock pins 280 ps
==============  ==========================================================  =======

The partitions' denser M7 left the top's routes enough room: the whole
die used 0.60% of M7. The top's clock, however, is not fit to route: its
own registers reach up to 664.2 ps at global route against 596.3 ps at
the tree stage, and the flat skew of 211.6 ps is twice the own limit of
100 ps, as in the trial of run top 17, where the leaves that detour round
the spine's register files set the top's clock slew. The run was stopped
before detailed routing so that the route would not start on that tree,
and the databases through ``5_1_grt`` stay in ``build/qm_top``.

Not checked
===========

The late registers were not traced to their leaves in this run, and no
sign-off check was run on it.
