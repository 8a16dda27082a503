R31: both tops with the record macros off the strap pairs and a chain for every clock gate
==========================================================================================

Two causes that R24 and R28 had read from the A0 top's layout were fixed in its scripts, and both
tops were built again from their floorplans:

* The record macros' outer edges stood 0 to 0.6 um outside the band's M5 strap pairs in lanes 1
  to 3, and the stacks from those straps to M8 left the router M6 spacing violations at their
  landings (R28). Each lane's pair of macros now moves by at most half a strap pitch so that
  both outer edges stand about 2.3 um from the nearest pair (7cc93cf; lane 1's low macro from
  x = 173.448 to 176.040 um).
* Each clock gate's registers hang on a tree of their own, and on R24's extracted layout the
  gates' means lay from 801.6 to 891.1 ps at SS while each gate's registers stayed within 10 ps
  of each other. Every gate now has a chain of its own that brings it up to the latest gate of
  its column, at the clock stage and again on the global route (6acd7d7).

The A0 top ran on R18's tile views (``make route-top``, scratch worktree and build folder, scripts
of 6acd7d7), the B0 top on R25's (``make OUTLINE=B0 route-top``, first with ``GLOBAL_ONLY=1``,
then routed in detail from its own global route with ``ROUTE_FROM_GLOBAL=1``, scripts of
6acd7d7 and the records after it, before 8b7d2e9 and 94743a2). Floorplan to clock stage at 4 threads, the route stage at 10.
Figures are the flow's own, at SS for setup and FF for hold.

Clock
-----

================================================  =====================  =====================  =====================  =====================
Top (flow figures)                                A0, R24                A0, R31                B0, R29                B0, R31
================================================  =====================  =====================  =====================  =====================
Gate chain buffers, clock stage and global route  none                   204 and 66             none                   211 and 65
``core_clk`` spread, clock stage (SS)             n/r                    52.6 ps                107.3 ps               49.7 ps
``core_clk`` mean, spread, global route (SS)      819.7, 102.7 (R22)     842.3 ps, 59.5 ps      832.8 ps, 111.6 ps     830.8 ps, 64.5 ps
Tile pins at SS, global route                     n/r                    448.3 to 454.8 ps      n/r                    453.1 to 453.8 ps
Clock stage after repair                          -55.7 ps               -27.1 ps, TNS -204     -38.8 ps, TNS -118     -19.8 ps, TNS -192
================================================  =====================  =====================  =====================  =====================

On the same placement, the A0 clock stage without the gate chains read -31.8 ps (TNS -329 ps),
hold -18.9 ps at FF; with them -27.1 ps (TNS -204 ps), hold -14.2 ps.

Route
-----

==============================================  ============================  ============================
Top A0 (flow figures)                           R24                           R31
==============================================  ============================  ============================
Global route before repair                      -320.3 ps, TNS -23,976 ps     -245.3 ps, TNS -25,249 ps
After the balance on global-route wires         n/r                           -272.5 ps, TNS -34,296 ps
After repair pass 1 and full reroute            -96.6 ps, TNS -1,777 ps       -178.8 ps, TNS -4,037 ps
Hold after pass 1, FF                           -15.0 ps                      -13.7 ps
Detailed route                                  18 iterations, 1 h 53 min     18 iterations, 2 h 7 min
Router violations left                          32                            230
Extracted, setup SS                             -228.4 ps, TNS -9,722 ps      -188.7 ps, TNS -14,031 ps
Extracted, hold SS / FF                         -12.0 ps / -14.2 ps           -18.5 ps / -29.0 ps
Slew pins over 320 ps (flow report, SS)         689                           688, worst 910.9 ps
==============================================  ============================  ============================

The gate chains halved the spread of ``core_clk`` on the global route (59.5 ps against R22's
102.7 ps), and the B0 top gained 76 ps at its global route (below). A0 did not: its worst path
after the full reroute is a result hop from tile 3's launch register to lane 0
(``result_launch_valid[12]_reg`` to ``u_lane0.result_pba[39]_reg``, -178.8 ps). Its launch
register takes the clock at 877.5 ps and the capture register at 764.2 ps, 113.3 ps apart with the
5% derates on an 830 ps tree (31 ps at mid-corner; R24's worst hop: 121.5 ps), and a ``NAND2x1``
select drives 30 fF at a 479 ps edge after the reroute lengthened its net. The route stage's repair
times the nets on the global route before the full reroute, and the reroute takes several of
them far from that (as in R22 and R24), so the slew class stays for the ECO stage, which now
takes every move (94743a2).

Most of the 230 violations lie at the record macros' pin edges: 104 at x = 180 to 190 um,
y = 170 to 180 um (lane 1's low macro, whose pin edge at x = 184.40 um now stands on the strap
pair at 184.22 to 184.53 um), 33 at lane 2's and 14 at lane 3's. Moving the macros off the pairs
at their outer edges put their pin edges on pairs: with macros 8.36 um wide and a 5.4 um strap
pitch, no position keeps all four edges more than 1.1 um from a pair. Commit 8b7d2e9 puts the
macros back where R24 had them (pin edges 2 um from the pairs) and takes out the M5-to-M8 stacks
within 1 um of a macro edge over its rows instead (48 stacks, 192 vias and landings; both grids
stay connected at the grid stage). Read back from that grid stage's database, no M5-to-M8 via
and no M6 landing is left at R28's violation sites (x = 173.48, 297.68 and 421.88 um over the low
macros, and x = 200.48 um, y = 168.8 um beside lane 1's high macro), where only the record grid's
M4-to-M5 vias and the rails remain. That change has not been routed yet, and its effect on the
IR drop has not been analysed.

B0 top
------

==============================================  ============================  ============================
Top B0 (flow figures)                           R29                           R31
==============================================  ============================  ============================
Global route before repair                      -239.8 ps, TNS -43,017 ps     -278.0 ps, TNS -45,915 ps
After repair pass 1 and full reroute            -139.2 ps, TNS -3,339 ps      -62.8 ps, TNS -1,873 ps
Hold after pass 1, FF                           -9.4 ps                       -8.9 ps
Detailed route                                  not run                       18 iterations from the
                                                                              stage's global route
Router violations left                          n/r                           359
Extracted, setup SS                             n/r                           -140.7 ps, TNS -7,964 ps
Extracted, hold SS / FF                         n/r                           +10.8 ps / -24.9 ps
Slew and capacitance pins (flow report, SS)     n/r                           637
==============================================  ============================  ============================

The worst path after the B0 repair pass is again a probe hop in slice 3
(``u_slice3.priority_lane[1]_reg`` to ``probe_fp[243]_reg``, -62.8 ps): launch at 910.4 ps and
capture at 782.7 ps, 43 ps apart at mid-corner where R29's worst hop had 64 ps, and 40.0 ps
return as reconvergence pessimism. The detailed route lost 78 ps on the extracted wires, the
slew class of A0, and its last iteration went from 153 to 359 violations, most of them at the
record macros' pin edges again (93 at x = 180 to 190 um, 149 at x = 300 to 310 um), where the
move had put the strap pairs.

A0 with the stacks taken out
----------------------------

The A0 top was then started again in the project's build folder with the scripts of 8b7d2e9
(``make route-top``, R18's views), the macros back in R24's places and the stacks at their edges
taken out. Its route stage had written its global route when the session ended; the detailed
route was stopped in its first iterations, so the grid change is judged here at global route
only:

==============================================  ============================  ============================
Top A0 (flow figures)                           R24                           8b7d2e9
==============================================  ============================  ============================
Clock stage after repair                        -55.7 ps                      -24.1 ps, TNS -190 ps
``core_clk`` spread, global route (SS)          102.7 ps (R22)                48.9 ps
Global route before repair                      -320.3 ps, TNS -23,976 ps     -148.4 ps, TNS -37,661 ps
After repair pass 1 and full reroute            -96.6 ps, TNS -1,777 ps       -67.8 ps, TNS -1,398 ps
Hold after pass 1, FF                           -15.0 ps                      -8.1 ps
==============================================  ============================  ============================

Its ``7_1_grt.odb`` stays in ``build/dedup_top`` for a detailed route from it
(``ROUTE_FROM_GLOBAL=1``) while the stage's inputs are unchanged.

ECO stage with every move
-------------------------

R28's trial of the top's ECO stage with every move had stopped on two faults of the stage that
only the top meets (a driver without a ``Y`` pin in the slew sizing, and a sized-up cell held in a
keep-out area, DPL-0033). With both fixed (94743a2), the stage was run on a copy of R24's
route-stage database (``ECO_MOVES=all``, 4 threads, router at 10) through repair and legalization,
and stopped in its first route pass, since R24's grid still has the stacks at the macro edges:

=========================================  ==============================
Step (resizer figures, R24's extraction)   Result
=========================================  ==============================
Slew sizing, three rounds                  347, 137 and 114 drivers sized up
Slew and capacitance repair                637 slew and 11 capacitance pins; 350 buffers,
                                           33 cells sized; setup -228.4 -> -110.4 ps
Setup repair                               -70.6 ps on 14 endpoints (346 cells sized)
Hold repair, 6 ps margin                   -14.2 -> -10.2 ps at FF, 220 buffers
Legalization                               legal, 11 new buffers lifted out of the keep-outs
=========================================  ==============================

The tiles' route and ECO stages were run again with the fixed scripts in a scratch build folder
(4 threads): A0 gave R18's final DEF, SPEF and GDS (GDS byte-identical), B0 gave R25's route and
ECO databases byte-identical, so both tiles' stamps stand with the new scripts.

Layout of the A0 route stage: ``pictures/dedup_top_r31_routed.png``. Not run: the ECO stages and
sign-off of either top, and flat timing. The runs do not change what is signed off.
