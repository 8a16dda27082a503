R29: the B0 top through global route on R25's tile views
========================================================

The B0 top had been started twice before on older tile views and stopped in detailed routing.
This run builds it again from its floorplan with the committed scripts on the views of R25's B0
tile, in the project's build folder: ``make OUTLINE=B0 route-top`` with ``GLOBAL_ONLY=1``, so
that the route stage ends after its repair pass and full reroute and writes its global route
(``build/b0/dedup_top/7_1_grt.odb``, from which a later detailed route can start with
``ROUTE_FROM_GLOBAL=1``). The top's scripts are those of 99b65c6 and later (none of them changed
after it); floorplan to clock stage at 4 threads, the route stage at 10. Figures are the flow's
own, at SS for setup and FF for hold; the A0 column is R24's.

=============================================  ============================  ============================
Top (flow figures)                             A0 (R24)                      B0 (R29)
=============================================  ============================  ============================
Die                                            498.312 x 201.690 um          498.312 x 185.220 um
Placement, design area                         n/r                           71,575 um2, 79% of the core
Clock stage after repair                       -55.7 ps                      -38.8 ps, TNS -118 ps
Clock stage hold, FF                           n/r                           -12.3 ps
``core_clk`` mean, spread (SS, clock stage)    n/r                           805.1 ps, 107.3 ps
Global route before repair                     -320.3 ps, TNS -23,976 ps     -239.8 ps, TNS -43,017 ps
After repair pass 1 and full reroute           -96.6 ps, TNS -1,777 ps       -139.2 ps, TNS -3,339 ps
Hold after pass 1, FF                          -15.0 ps                      -9.4 ps (TNS -37 ps)
=============================================  ============================  ============================

The worst path after the repair pass is a probe hop inside slice 3
(``u_slice3.priority_lane[1]_reg`` to ``probe_fp[231]_reg``, -139.2 ps): the launch register
takes its clock at 901.2 ps and the probe register at 754.7 ps, 146.5 ps earlier, of which
40.3 ps return as reconvergence pessimism, and a chain of three repair buffers carries the net
along the band (``wire15685``, a ``BUFx16f``, drives 58.7 fF; 276 ps in the next stage). It is
the class that R24 named for A0: the hops' launch registers clocked after their receivers, and
long band nets. The next paths are another probe hop of slice 3 (-78.3 ps), lane 2's reorder head into its
record data (-72.1 ps) and the probe hop from slice 1's slot state (-71.8 ps).

Placement density of this run: ``pictures/dedup_top_b0_r29_place.png``.

Not run: detailed routing, the ECO stage and sign-off of the B0 top. The run does not change
what is signed off.
