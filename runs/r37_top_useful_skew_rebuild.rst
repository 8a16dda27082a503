R37: the top's useful-skew step on the global route, the A0 top's detailed route, both levels built again
=========================================================================================================

Commits 0c57ddb and the commit that adds this record, the project's build folder (``build/``
under /var/cache), runs at fixed thread counts: the A0 top's route stage at 14 router threads,
every other stage at 4. The build folder was lost twice with its machine during these runs, so
part of what follows was measured on databases that no longer exist; each figure names the
database it was read on.

Tiles built again from the committed scripts
--------------------------------------------

Each time the build folder was lost, ``make views-tile`` and ``make OUTLINE=B0 final-tile
views-tile-b0`` built both tiles again side by side, 4 threads each, at 0c57ddb. Synthesis gives
18,055 cells for the tile (with its four macros) and 33,048 for the top, as in R33.

* A0 repeats R33 and R18 exactly both times: route stage -49.9 ps extracted with no router
  violation, final +5.6 ps setup at SS, +22.9 ps (SS) and +6.9 ps (FF) hold. ``signoff run
  signoff/dedup_tile.toml -j 4`` on the second build: SIGNOFF PASS, 29 checks passed, every
  recorded figure within its tolerance.
* B0 does not repeat from one build to the next. The second build's route stage read -46.5 ps
  on its repaired global route and -71.2 ps extracted after detailed route (TNS -0.37 ns, hold
  +5.9 ps at FF, no router violation), against R33's -46.5 ps extracted (TNS -0.42 ns). Its ECO
  stage sized 25 drivers for slew, buffered four long nets on failing paths and routed every
  signal net again on its guides; that pass left one net with a violation, and a second pass
  rerouted the 244 nets round it. What makes B0's stages differ between builds at the same
  commit and thread count was not found; A0's repeat exactly.

``signoff run signoff/dedup_tile_b0.toml -j 4 --record`` on each B0 build; the second is the
B0 tile of the build folder now and is in ``runs/signoff.csv``:

=======================  =========================  =========================  =========================
Check                    R35                        R37, first build           R37, second build
=======================  =========================  =========================  =========================
Verdict                  OPEN, 28 passed            OPEN, 27 passed            OPEN, 27 passed
Setup, func SS           -58.6 ps, 13 endpoints     -60.0 ps, 17 endpoints     -62.4 ps, 25 endpoints
                                                                               (TNS -0.42 ns)
Hold, func SS / FF       +23.5 / +7.1 ps            n/r / +4.3 ps              +20.4 / +3.8 ps
Slew over 320 ps (SS)    2 pins (411.8 ps)          3 pins (336 ps)            2 pins (329.8 ps)
Power, workload          16.65 mW                   16.62 mW                   16.62 mW
IR drop                  0.685%                     n/r                        0.683% VDD, 0.483% VSS
Cell area, wire          3,497 um2                  3,477 um2, 242,540 um      3,476 um2, 242,610 um
=======================  =========================  =========================  =========================

(n/r: not kept.) In both R37 builds every failing endpoint starts at ``probe_soon``: the four way clock gates' enables (second build -62.4, -53.1,
-48.4 and -22.3 ps for ways 0 to 3) and the way macros' addresses and chip enables (worst
-26.9 ps, way 0). On the first build ways 0 and 1's gates hung on the leaf
``clknet_3_4__leaf_core_clk``, whose driver stood 39 to 54 um east of them (x = 75.7 um against
22.2 and 36.7 um), with 183 ps clock edges at SS, which gave them 44 and 71 ps of setup time; the
paths that the gated macros launch kept 74 to 201 ps at SS. The B0 tile's layout stands as
built; a trial that clocked the four way gates later by buffers in the ECO stage did not finish
before the first build machine was replaced, and nothing of it is in the flow.

Top A0: useful skew after repair on the global route
----------------------------------------------------

The route stage as committed at 0c57ddb (``flow/dedup_top/skew.tcl``), at 14 router threads, ran
twice: on R36's clock-stage database, and on the second build's (``make cts-top``, 4 threads:
-14.0 ps, TNS -0.11 ns, hold -39.3 ps at FF after repair, R36's figures; shift-mode hold +9.9 ps
(SS) and +5.0 ps (FF) after its repair). Both runs gave every figure below to the tenth of a ps.
Flow figures, SS setup and FF hold unless marked:

==============================================  ====================================================
Step                                            A0 top
==============================================  ====================================================
Global route before repair                      -233.6 ps, TNS -33.8 ns; hold -8.4 ps
After the clock chains are set again            -246.9 ps, TNS -49.7 ns
After repair pass 1 and full reroute            -91.3 ps, TNS -2.70 ns; hold -5.2 ps (SS),
                                                -3.8 ps (FF)
Useful skew, rounds 1 to 4                      20, 11, 5 and 2 registers one buffer later (step
                                                30.2 ps at SS): 20 registers, 38 buffers
Hold repair with the test inputs lifted         62 buffers; estimate -49.3 ps, TNS -2.08 ns
After the full reroute (checkpoint)             -116.0 ps, TNS -5.13 ns; hold -6.6 ps (SS),
                                                -8.2 ps (FF)
``core_clk`` at the checkpoint (SS)             spread 159.1 ps; port registers within 21.9 ps
                                                (``reg_clk`` 16.1 ps)
==============================================  ====================================================

The step reached -49.3 ps on the repaired global route, and the full reroute that follows it lost
67 ps of that: the checkpoint reads 25 ps and 2.4 ns of TNS worse than the same stage's own
reading before the step (-91.3 ps), and 20 ps worse than R36's route stage without it
(-96.1 ps). The spread of ``core_clk`` grew from 84.4 ps (R36) to 159.1 ps with the later
registers; the port registers stayed within 22 ps.

The same stage without the step (``flow/dedup_top/skew.tcl`` taken away, a scratch copy of the
flow, the same database and threads, ``GLOBAL_ONLY=1``) wrote its checkpoint at the repair pass's
figures, -91.3 ps (TNS -2.70 ns). Its worst paths are the classes of R32 to R36: slice 3's and
slice 0's slot state into ``probe_fp[191]_reg`` and ``probe_fp[39]_reg`` (-91.3 and -63.2 ps), the
result hop from ``result_launch_valid[15]_reg`` into lane 3's result registers (-70.1 ps), the
metadata insert slots' gates and data registers from their input ports (-49.3 to -33.8 ps), and
a lane's reorder head into its record data (-39.0 ps). ``core_clk`` there: spread 81.5 ps at SS,
port registers within 22.0 ps.

The step is judged on the global route, where it loses 25 ps of WNS and 2.4 ns of TNS, and it is
taken out of the flow (``flow/dedup_top/skew.tcl`` removed; the route stage's hook stays for a
level that has such a script). Its repaired estimate shows that later clocks at these registers
close their own misses; what the full reroute does to the paths round them was not analysed,
since the stage writes no path report at its checkpoint. The no-skew checkpoint is the A0 top's ``7_1_grt.odb`` in the
build folder, written by the scripts as committed now, for ``make route-top
ROUTE_FROM_GLOBAL=1``. ``pictures/dedup_top_r37_global_route.png`` shows it (placement density):
the four tiles along the south edge and the band above them, as in R33 to R36.

A0 detailed route with the step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage went on from that checkpoint (``ROUTE_FROM_GLOBAL=1``, 14 router threads).
Router violations after each iteration:

=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration  1       2       3      4      5      6    7    8    9    10   11   12   13   14   15
=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
R36        34,495  11,088  9,927  2,473  1,317  816  637  586  569  444  272  154  120  106  n/r
R37        34,698  11,762  9,994  2,523  1,453  n/r  n/r  n/r  n/r  n/r  n/r  n/r  n/r  n/r  76
=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

(n/r: the count was not kept.) The iterations on the guides took 17 to 33 minutes each. The run
was in its 16th iteration when the build machine was replaced, so again no route-stage database
was written and the extracted slack after detailed route is unknown.

B0 top
------

``make OUTLINE=B0 cts-top`` on the second B0 tile build's views: -25.1 ps
(TNS -0.34 ns) and hold -10.6 ps at FF after repair; ``core_clk`` spread 55.6 ps at SS, port
registers within 17.0 ps; shift-mode hold +8.2 ps (SS) and +5.1 ps (FF) after its repair, the same WNS and shift-mode hold
as on the first build's views. Its
route stage without the step (scratch copy of the flow, as for A0): global route before repair
-178.3 ps (TNS -32.3 ns), after the clock chains are set again -178.3 ps (TNS -33.3 ns).
After repair pass 1 and the full reroute (checkpoint): -115.4 ps (TNS -2.57 ns), hold +4.0 ps (SS)
and -12.9 ps (FF); ``core_clk`` spread 53.3 ps at SS, port registers within 27.6 ps. The worst
paths: slice 2's slot state into ``probe_fp[174]_reg`` (-115.4 ps), the input ``md_rec_ready`` into
the record arbiter's reservations (-70.8 and -65.9 ps), and lane 1's reorder head into its record
data (-68.4 ps). R36's B0 global route, on the first B0 tile build's views, read -129.0 ps. The
checkpoint is the B0 top's ``7_1_grt.odb`` in the build folder, for ``make OUTLINE=B0 route-top
ROUTE_FROM_GLOBAL=1``.

Own checks on the B0 tile
-------------------------

On the second B0 build's final netlist (sign-off's ``layout/final.v``): ``make check-scan-tile``
shifts a pattern through all eight chains of 410 flops (PASS), and ``make check-xprop-netlist``
with it as the tile netlist and the top's synthesized netlist gives XPROP PASS.

Not run
-------

The A0 top's detailed route from the checkpoint without the step, the ECO stage, finish and
sign-off of either top; the B0 top's detailed route; shift-mode hold
between the two clock trees on a routed top of the current grid (R34's -5.6 ps path at FF has
had no repair); flat timing, views and the pin comparison of the tops; the scan shift simulation and
four-state check on the tops' netlists of this RTL after layout.
