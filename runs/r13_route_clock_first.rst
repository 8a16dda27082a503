R13: the top's global route without clock detours, the tile's clock corrections
===============================================================================

R12's first global route of the top on the R11 netlist took 80 minutes and put ``core_clk``
440 ps later than the clock stage had estimated (mean 1,201.8 ps against 760.2 ps at SS, spread
445 ps), which no rebalancing recovered. R11f's tile signed off with its result registers 80 ps
after the mean clock arrival, which the flow's own figure (25.5 ps) did not show. This record
gives the causes, the changes and the trials that decided them.

The top's congestion
--------------------

A global route of R12b's clock-stage database with five congestion iterations (two minutes)
left 3,315 overflows, all horizontal, and 1,850 of them in global-route cells with a capacity
of 8 tracks: those over the record macros of the two middle lanes (x 170 to 205 um and 295 to
305 um, y 150 to 200 um), where the macros block M1 to M4 and only M6 runs east to west. The
nets there are the record words on their way to the arbiter at the east end, the broadcast
descriptors and results, and the band's repair buffers.

The stock derate of 5% on M4 to M7 took 18% of M6's tracks (1,654,960 to 1,350,920), since the
router derates cell by cell and rounds down. Trials on the same database, five iterations each:

============================  =========  ======================  ==============
Layer derate                  Overflow   core_clk mean, spread   Setup, SS
                                         at SS (ps)              (ps)
============================  =========  ======================  ==============
M2 25%, M3 15%, M4-M7 5%      3,315      874.0, 144.6            -84.2
M2 25%, M3 15%, M4-M7 0       911        837.7, 94.6             -86.5
M2 20%, M3 15%, M4-M7 0       761        824.2, 102.0            -108.2
M2 15%, M3 10%, M4-M7 0       694        836.2, 131.3            -82.6
M2 10%, M3 10%, M4-M7 0       583        820.5, 91.8             -119.3
============================  =========  ======================  ==============

Run to the end, every one of them reached zero overflow and lost the clock on the way: the
congestion iterations rip up and detour clock nets like any other.

=============================================  ==========  ======================  ==========
Full global route                              Time (s)    core_clk mean, spread   Setup, SS
                                                           at SS (ps)              (ps)
=============================================  ==========  ======================  ==========
M2 10%, 30 iterations                          598         877.0, 201.9            -439.4
M2 20%, 50 iterations                          811         988.8, 233.1            -279.8
M2 25%, 50 iterations                          1,007       1,006.0, 285.6          -455.2
M2 20%, clock nets first, then signal nets     692         787.4, 77.0             -182.1
=============================================  ==========  ======================  ==========

The clock stage had estimated a mean of 760.2 ps and a spread of 76.6 ps. With the clock nets
routed alone first (every signal net taken off its pins, two seconds) and the signal nets then
routed incrementally round them, the clock kept the tree's figures and the route reached zero
overflow. An attempt to reroute the signal nets by reconnecting one pin each did nothing: the
incremental router reroutes only nets whose pins moved.

Changes: ``flow/lib/route.tcl`` routes the clock nets first where the level sets
``clock_first`` (the top), and the top keeps every track on M4 to M7 and 80% on M2
(``flow/dedup_top/setup.tcl``). The plan's Routing layers section gives the reasoning.

The tile's port registers
-------------------------

The flow's ``port_registers`` keyed the database's instance names, whose bus brackets are
escaped (``res_pba\[10\]_reg``), and looked them up by the timer's names, so no bus register
was ever counted as a port register. On R11f's final layout the corrected figure is 80.2 ps
(``res_pba[10]_reg``), as sign-off read it.

The late registers hang on the west copy of the result register's clock gate, which the tree
builder fed through two chain buffers whose wires run round the way macros (21 and 32 fF where
the estimate was straight). A route-stage hook (``flow/dedup_tile/balance.tcl``) now reads the
global route's wires and feeds such a gate from one level higher; on the same clock stage it
moved ``u_decide.u_result_gate.u_icg_west`` ahead of ``delaybuf_10_core_clk`` (31.2 ps) and the
port registers came within 26.4 ps of the mean.

The same hook gives a way macro whose write paths miss a skew buffer ahead of its clock buffer,
as long as its read paths keep 25 ps: way 0 got one (write -104.5 to -73.0 ps before repair,
read 49.8 to 14.2 ps) and way 3 three (write -89.9 to -32.8 ps, read 130.5 to 65.6 ps); ways 1
and 2 had too little read slack. After the two repair passes the global route read -16.1 ps
at SS (R11f: -33.5 ps), worst on ``read_tag[50]_reg`` to ``res_pba[47]_reg``.

An attempt on the tile's IR drop, sizing the tree builder's delay chains from ``BUFx12f`` down to
``BUFx4``, doubled the tree's spread at the clock stage (51.1 to 106.3 ps, port registers 26.4
to 68.6 ps) and was dropped.

Slew on detoured nets
---------------------

R11f's three slew pins (327 to 329 ps against 320) sit on two repair-buffer nets that run from
the east macro channel to the west one, 35 to 39 fF of wire where the placement estimate, on
which the ECO's ``repair_design`` builds, is straight. The ECO stage now sizes up, on the
extracted wires, every buffer or inverter that drives a pin within 10% of the limit. Tried on
R11f's final layout, three rounds brought those pins to 305 ps or less.

Tile A0, rebuilt and signed off
-------------------------------

``make views-tile`` on commit 0be9ffa's scripts (the clock stage was unchanged; route, balance,
ECO, final and views ran again). The route stage's first run ended on a garbled line of
``flow/lib/route.tcl``, which had been edited while the run was reading it; it was run again.
Its detailed route left one M2 spacing between ``delaynet_16_core_clk`` and ``u_way1.u_ram``; the
ECO stage's second route pass rerouted that clock net with 124 signal nets round the marker and
ended with no violation. The ECO's new sizing step sized up 24, 4 and 4 drivers in three rounds.

``signoff run signoff/dedup_tile.toml --record``: 24 checks pass, among them routing, DRC, LVS,
equivalence, gate simulation, bench, coverage and mutants.

=========================  ===============================  ===============================
Figure                     R11f                             R13
=========================  ===============================  ===============================
Setup, SS                  -15.0 ps, 4 endpoints            -14.6 ps, 3 endpoints
                           (way macro write data)           (``u_queue.match_q`` to
                                                            ``res_pba``)
Hold, FF                   +1.5 ps                          +6.1 ps
Port registers, SS         80.2 ps (6 of 1,747 over 50)     passes
Slew                       3 pins at 327-329 ps             passes
IR drop                    VSS 1.20%, VDD 1.08%             VSS 1.20%, VDD 1.09%
Power, workload            16.21 mW                         16.21 mW
Views, mean arrival        SS 363.9, TT 277.7, FF 229.4 ps  SS 367.2, TT 280.8, FF 232.4 ps
=========================  ===============================  ===============================

Moving the result gate ahead one level took about 49 ps from the paths into the result
registers, which is where the last three endpoints now miss. The IR drop sits where it did,
on the tree builder's delay chains in the east channel, which R13 did not change.

Tile B0, first build
--------------------

``make OUTLINE=B0 final-tile views-tile-b0`` with the same scripts, from the A0 scan netlist,
in the outline of 113.40 x 139.59 um (15,830 um2, goal 15,988). The first global route stopped
in the balance step (``GRT-0232``, an incremental route with overflow, which the following full
route would have cleared); its incremental routes now allow overflow.

=====================================  =====================================================
Figure                                 B0, R13
=====================================  =====================================================
Clock tree at global route             spread 194.6 ps at SS (A0: 95.0 ps)
Setup, SS (flow's final timing)        -70.0 ps, 11 endpoints (``probe_soon`` to the way 0
                                       clock gate's enable)
Hold, SS and FF                        +7.6 ps, +6.9 ps
Pin comparison against A0              331 kept pins identical; the 349 north pins kept their place along the edge
=====================================  =====================================================

Its first sign-off run stopped on the configuration (``files.synth`` named a B0 synthesis that
B0 does not run); the configuration now names the A0 synthesized netlist, which B0 keeps. The
second, ``signoff run signoff/dedup_tile_b0.toml --record``, is SIGNOFF OPEN with 26 checks
passing (frozen, equivalence, gate simulation, bench, coverage, mutants, routing, DRC, LVS and
clocks among them) and three open: setup -70.0 ps on 10 endpoints and -9.1 ps at the output
``res_valid``, 9 scan-enable pins over the slew limit (395.6 ps at the queue's clock gates), and
IR drop VSS 1.04% at the east channel's clock buffers. Hold +6.9 ps, power 16.42 mW.

Top A0: repair and the detours that follow it
---------------------------------------------

On R12b's clock stage (trial), the repair pass at global route read -84.7 ps, and the
incremental route of the repaired nets then put -319.5 ps on a few of them (TNS -2,975 ps). On
placement estimates the same database read -91.3 ps; a full route with the clock nets first gave
-122.8 ps (TNS -5,901 ps). The top's route stage now routes in full after repair.

The top's own R13 build (commit 0be9ffa, the R13 tile views) read -315.7 ps before repair and
-278.1 ps (TNS -71,604 ps) after the repair pass and the full route, against -97.2 ps (TNS
-3,473 ps) on placement estimates of the same database. Its worst path runs from
``probe_fp[68]_reg`` in the band over tile 1 (207.8, 170.6 um) through two repeaters that the
repair placed along the route's detour, in the channels between the tiles (245.1, 117.2 um and
128.1, 58.9 um), back to the band and into tile 1: 380 ps in one 25 fF net. Trials on that
database, global route only:

================================================  ==========  ================  ===============
Second global route after repair                  Time (s)    Setup, SS (ps)    TNS, SS (ps)
================================================  ==========  ================  ===============
M2 20%, as the stage runs it                      450         -280.8            -55,356
M2 10%, M3 10%                                    342         -173.4            -47,276
M2 20%, ``-resistance_aware``                     407         -382.7            -15,228
================================================  ==========  ================  ===============

The resistance-aware layer assignment cut the total by a factor of 3.6 but left the detoured
net; only a repair that sees the detour (a second pass) or a placement that keeps the band's
repeaters out of the channels removes it. Neither was run in R13.

Top A0, R13 build
-----------------

``make route-top`` on the R13 tile views, one repair pass, full reroute with the clock nets
first. Flow figures on the global route (estimates, not sign-off):

=====================================  ===================  ===================  ==================
Figure                                 Clock stage          Global route,        After repair and
                                       (placement est.)     before repair        the full reroute
=====================================  ===================  ===================  ==================
core_clk mean arrival, SS              791.4 ps             819.8 ps             821.0 ps
core_clk spread, SS                    59.7 ps              64.0 ps              66.5 ps
Port registers from the mean, SS       15.1 ps              18.8 ps              18.8 ps
reg_clk mean arrival, SS               810.4 ps             824.1 ps             824.1 ps
Tile clock pins, SS                    426.0-432.3 ps       450.6-456.0 ps       450.6-456.0 ps
Setup, SS                              -197.0 ps            -315.7 ps            -278.1 ps
Setup TNS, SS                          -28,070 ps           -260,738 ps          -71,604 ps
Hold, FF                               -55.3 ps             -1.7 ps              -21.2 ps
=====================================  ===================  ===================  ==================

The clock held the tree's figures through both routes. The setup loss between placement
estimates and the global route is the band's detours described above. Detailed routing went
from 29,651 violations after its first pass to 63 after its 21st, far more slowly than R09's
(22,480 to 1 in ten), and was still running when this record was written, so the top's ECO,
final stage and sign-off did not run in R13. The route stage hands what the router leaves to
the ECO stage.

Top B0, first build
-------------------

``make OUTLINE=B0 route-top`` on the B0 tile's views, the same scripts: die 498.312 x 185.220 um
(92,297 um2, goal 93,220), band 40.23 um. On the global route (flow figures): setup -298.5 ps
before repair, -191.3 ps (TNS -20,087 ps) after the repair pass and the full reroute; hold
-29.3 ps at FF before the ECO; ``core_clk`` mean 825.1 ps, spread 58.0 ps, port registers within
9.4 ps, ``reg_clk`` 839.5 ps. Its detailed route had not finished at this record.
