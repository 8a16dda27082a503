R14: repair kept out of the top's channels
================================================

R13 left the top at -278.1 ps (TNS -71,604 ps) on the global route after its repair pass, with
repeaters that repair had placed along detours through the channels between the tiles. This
record gives the change that keeps repair's buffers out of the channels, the trials that led
to it, a trial on the tile's result gate that was dropped, and the runs of this record.
Thread counts: the top's route stages ran with 7 threads, every other stage with the flow's 4.

Repair buffers in the channels
------------------------------

Where the band runs short of horizontal tracks, the global router carries band nets over a
tile on M6 and M7. Repair buffers a net along its global route, so such a buffer lands on the
tile, where no cell may stand, and detailed placement moved it to the nearest legal row. On
R13's A0 route database 262 repair buffers (``wire*``) stood in the channels, against 5 at the
clock stage; the full route that followed took each such net down one channel and up another.

First try, the channels blocked alone (trial on B0's clock-stage database, 4 threads): detailed
placement honoured the blockages but took a buffer from over a tile to the nearest free row,
which for the lower half of a tile is the row of port buffers below the tiles. The worst path
after repair and the full route ran through ``wire14910`` (``BUFx16f``) at (128.1, 4.1) um, on a
net between two band cells, and read -215.8 ps (TNS -5,405 ps; R13's B0 route -191.3 ps, TNS
-20,087 ps).

The change (``flow/lib/keepout.tcl``, ``flow/dedup_top/keepout.tcl``): every new repair buffer
(hold buffers aside) that stands between the tiles' south and north edges is lifted straight up
to the band's bottom row before legalization, and the channels and the strips beside the outer
tiles are blocked for new cells from the tiles' south edge to 10 um below their north edge. The
cells that stood there before repair (the tiles' clock arms and the drivers of their side
pins) stay. The route stage and the ECO stage both place through it.

=====================================  ==========================  ==========================
Route stage, global route, SS          A0                          B0
=====================================  ==========================  ==========================
Before repair                          -315.7 ps, TNS -260,792     -298.5 ps, TNS -64,150
R13, after repair and a full route     -278.1 ps, TNS -71,604      -191.3 ps, TNS -20,087
R14, after repair, lift, full route    -110.4 ps, TNS -33,860      -206.1 ps, TNS -5,924
Buffers lifted out of the channels     258                         179
Hold after repair, SS / FF             -0.8 / -19.3 ps             -20.5 / -29.8 ps
core_clk at SS, mean and spread        822.3 ps, 63.3 ps           825.2 ps, 56.7 ps
=====================================  ==========================  ==========================

B0's worst path after the change is not a detour: ``probe_fp[60]_reg`` (215.2, 149.6 um) and the
inverter that drives tile 0's pin ``probe_fp[60]`` (182.3, 149.3 um) stand over tile 1, 118 um from
the pin at x = 63.7 um, since the placement of R13. The net reads 221 ps of slew on placement estimates, within the
limit, so no repair before the route touched it, and 498 ps on the global route. 434 pins of
B0 are over the slew or capacitance limit on the global route after the route stage.

A second repair pass on B0's global route (trial, 2 threads, from the route stage's database:
repair, lift, full route clock nets first) brought the slew and capacitance pins from 434 to
322 but left setup at -273.6 ps (TNS -6,864 ps): each full route moves nets that the pass before
had repaired. It is not in the flow.

The tile's result gate, tried and dropped
-----------------------------------------

R13's tile missed by 14.6 ps at sign-off on three paths into ``res_pba``: the route stage had fed
the west result gate one level higher, which brought its port registers from 75 ps late to
within the 50 ps rule, and at sign-off they stood 25 ps before the mean. A trial rule in the
route stage (``flow/dedup_tile/balance.tcl``, commit 5a04bca) gave a gate so moved a skew buffer
(``BUFx2``) when its port registers stood early while paths into them missed, as long as they
stayed within 35 ps of the mean. On the tile's clock stage the gate was moved as in R13, its
registers then read -2.8 to -2.4 ps from the mean with paths into them at -153.8 ps before
repair, and the new buffer took them to 31.0 ps after the mean.

``make views-tile`` (route, ECO, final stage and views of the tile A0 again), then
``signoff run signoff/dedup_tile.toml``:

==================================  ====================================  =====================
Figure                              R13 (sign-off)                        R14 trial (sign-off)
==================================  ====================================  =====================
Verdict                             OPEN, 24 checks pass                  FAIL, 25 checks pass
Setup, SS                           -14.6 ps (``u_queue.match_q`` to      -38.7 ps
                                    ``res_pba``)                          (``clear_done_reg`` to
                                                                          ``u_way0.u_ram`` write
                                                                          data)
Paths into ``res_pba``, SS          -14.6 ps                              -4.5 ps (ECO stage)
Hold, FF                            +6.1 ps                               +7.6 ps
Slew                                passes                                4 pins over at SS,
                                                                          worst ``place2786/A``
                                                                          351.9 ps
Views, mean arrival SS / TT / FF    367.2 / 280.8 / 232.4 ps              366.3 / 279.8 /
                                                                          231.2 ps
==================================  ====================================  =====================

The paths into the result registers gained 10 ps, but the route's repair built other paths
differently: the write path from ``clear_done_reg`` into way 0 lost 24 ps (an ``AND3x1`` driving
12.3 fF, 174 ps), way 1, whose read paths now had 46.0 ps, took a skew buffer that left them
6.5 ps, and four pins went over the slew limit. The rule was dropped (the tile's balance script
is R13's again) and the R13 tile's databases and views were put back; its sign-off was run once
more on them and its figures stand in ``runs/signoff.csv``.

B0's scan-enable slew
---------------------

A weakness listed in R13 from reasoning alone: the ECO's slew sizing might miss B0's nine
scan-enable pins because case analysis holds the test inputs. Shown false on B0's ECO database:
the timer reports the same nine pins (395.6 ps) with the test inputs held, and an ECO run with
the case analysis lifted wrote a database identical to the one before (the stage's content hash
matched). The pins hang on ``net6012``, driven by ``wire6013`` (``BUFx16f``) at (81.1, 18.1) um,
which runs to the queue's west clock gates at x = 29 um, y = 97 to 110 um; the slew is the
wire's, which sizing the driver does not change. The lift was dropped from the ECO again.

The top's route stage, R14
--------------------------

``make route-top`` in A0 and in B0 (``PHYSICAL_OPENROAD`` with ``-threads 7``), on R13's clock-stage
databases and R13's tile views, with the keep-outs, one repair pass, the full route with the clock
nets first, and detailed routing bounded at 30 iterations (``DROUTE_END_ITER``, the top's route
stage). The global-route figures are in the table above; the clock kept its figures through the
repair (A0: ``core_clk`` 822.3 ps, spread 63.3 ps, port registers within 19.9 ps, ``reg_clk``
824.1 ps; B0: 825.2 ps, 56.7 ps, 9.5 ps, 839.5 ps).

A0's worst paths on the global route after repair:

* ``u_record_arbiter.credit[2]_reg`` (464.0, 174.4 um) to ``u_lane1.read_enable_reg`` (155.5, 186.6
  um), -110.4 ps: the path crosses 310 um of the band in one cycle through three placement
  buffers on 24 to 41 fF nets (450 ps of the 962 ps). The plan gives the crossbar hops a second
  register; this credit path has none. It is an RTL path, not a detour.
* ``probe_fp[193]_reg`` to tile 3's pin ``probe_fp[7]``, -104.1 ps: the register stands over tile 2
  (277.2, 167.9 um), and an ``INVx2`` at (333.6, 165.2 um) drives 19.6 fF of wire to the pin in
  258.6 ps; the tile's own setup time at that pin is 156.1 ps at SS. As in B0, a probe register
  stands over the neighbouring tile: the placement holds the launch registers of the crossbar
  hops over their tile's pins, but not these.

B0's worst path is ``probe_fp[60]_reg`` to tile 0, described above (-206.1 ps).


Detailed routing converged slowly (R09: 22,480 to 1 violation in ten iterations). Violations
after each iteration:

==================  ====================================================================
Iterations          A0
==================  ====================================================================
0 to 9              30,970  10,194  8,447  2,026  1,277  870  704  599  547  518
10 to 19            273  260  200  102  86  81  81  117  61  45
20 to 29            45  18  18  17  24  14  14  7  7  7
==================  ====================================================================

A0's route stage took 14,210 s (peak 11.5 GB) and left 7 violations for the ECO stage. Its own
figures on the extracted wires (flow figures, which matched sign-off within 10 ps in R10):

=====================================  ==========================================================
Figure, A0 routed (R14, flow)          Value
=====================================  ==========================================================
Setup, SS                              -158.4 ps, TNS -39,341 ps
Hold, SS / FF                          +2.9 ps / -17.0 ps (TNS -1,075 ps)
core_clk at SS                         mean 837.8 ps, spread 75.0 ps, port registers within
                                       24.1 ps
reg_clk at SS                          mean 814.6 ps, spread 8.6 ps
Slew, capacitance                      856 pins over a limit
Router violations                      7 (to the ECO stage)
=====================================  ==========================================================

The worst setup paths: ``probe_fp[193]_reg`` to tile 3 (-158.4 ps) and ``probe_fp[2]_reg`` to tile
0 (-132.7 ps), probe registers over the neighbouring tile; ``result_launch_valid[12]_reg`` to lane
0's result clock gate (-138.6 ps), a result hop from tile 3's band to lane 0's; and
``u_lane1.read_valid_reg`` to the metadata record slots' clock gates at the east end (-135.9 ps),
another path across the band in one cycle. The worst hold paths are the metadata inputs
(``md_ins_pba[8]`` to ``u_md_ins.g_slot[1].data_q[8]_reg``, -17.0 ps at FF), which the ECO stage's
hold repair is for; their cause was not analysed in R14.

A0's ECO stage (``make eco-top``, 4 threads) started on that database: its sizing on extracted slew
took 423, 194 and 157 drivers one size up in three rounds, repair added 504 cells, and 1,885 nets
went to the router. Its first route pass stopped on a pin without an access point (``DRT-1231``,
``u_lane2.u_reorder.entry_lba[184]_reg/SE``) and handed over to the second pass, which was still
running when the record was closed and was stopped; the ECO's figures, the final stage and the
sign-off run are not in R14.

B0's detailed route reached 79 violations after 22 iterations at this record (31,526, 9,473,
8,226, 2,122, 1,201, 938, 821, 788, 671, 573, 405, 361, 329, 244, 240, 154, 121, 136, 97, 83,
79, 79) when it was stopped at the close of the record.

Trial: probe and insert registers held over their tile
------------------------------------------------------

The plan's tile port budgets give the tile's ``probe_*`` and ``ins_*`` inputs 0.30 ns from the
mean clock, driven by top registers placed above the tile, but the placement script holds only
the hops' launch registers there. A trial of the placement script found each register that
drives a tile's north input pin (back through buffers and inverters: 178 a tile) and held it
with the tile's launch registers on their grid above the tile through global placement. It ran
in a scratch folder from A0's power-grid database (R13's floorplan), then through the clock stage
and the route stage's global route (4 threads):

=====================================  ======================  ==========================
A0, SS                                 R13 placement           Registers held above
                                                               their tile (trial)
=====================================  ======================  ==========================
Clock stage, before repair             -197.0 ps, TNS -28,070  -95.7 ps, TNS -6,448
Clock stage, after repair              -57.9 ps, TNS -335      -23.2 ps, TNS -351
core_clk spread after repair           59.7 ps                 97.4 ps
Global route, before repair            -315.7 ps, TNS          -445.4 ps, TNS -154,096
                                       -260,792
=====================================  ======================  ==========================

The trial's repair and second global route had not finished at this record, so the change is
not in the flow: the placement estimates gain 35 ps, but the global route before repair reads
130 ps worse in its worst path (not yet analysed) and the tree's spread grows by 38 ps. It is the
next step to judge on the global route after repair.
