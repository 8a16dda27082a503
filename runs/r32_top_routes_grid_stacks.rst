R32: both tops routed on the grid without stacks at the record macros' edges, and their ECO stages
===================================================================================================

Both tops ran on the committed scripts of 8b7d2e9 and later (9a62b9e): the record macros in
R24's places, the M5-to-M8 supply stacks within 1 um of a record macro's edge taken out, a delay
chain for every clock gate, the ECO stage with every move. Threads as the targets pin them: grid
to clock stage at 4, the route stage and the ECO stage's router at 10. Figures are the flow's
own, at SS for setup and FF for hold unless marked.

* A0 (R18's tile views, project build folder): the route stage was resumed from its own global
  route of R31 (``make route-top ROUTE_FROM_GLOBAL=1``; the stage's inputs had not changed since
  that global route), then ``make eco-top``.
* B0 (R25's tile views, ``build/b0``): the grid stage and everything after it were run again
  (``make OUTLINE=B0 cts-top``, then ``make OUTLINE=B0 route-top GLOBAL_ONLY=1`` and
  ``ROUTE_FROM_GLOBAL=1``), then ``make OUTLINE=B0 eco-top``. The B0 runs after the clock stage
  ran at the lowest scheduling priority beside the A0 runs.

Route stage
-----------

==============================================  ==========================  ==========================  ==========================
Top (flow figures)                              A0, R24                     A0, R32                     B0, R32
==============================================  ==========================  ==========================  ==========================
Clock stage after repair                        -55.7 ps                    -24.1 ps, TNS -190 ps       -16.6 ps, TNS -260 ps
                                                                            (R31)
After repair pass 1 and full reroute            -96.6 ps, TNS -1,777 ps     -67.8 ps, TNS -1,398 ps     -78.5 ps, TNS -3,535 ps
                                                                            (R31)
Hold after pass 1, FF                           -15.0 ps                    -8.1 ps                     -2.8 ps
Detailed route                                  18 iterations, 1 h 53 min   18 iterations, 1 h 30 min   18 iterations
Router violations left                          32                          132                         15
Extracted, setup SS                             -228.4 ps, TNS -9,722 ps    -146.9 ps, TNS -7,344 ps    -220.9 ps, TNS -10,786 ps
Extracted, hold SS / FF                         -12.0 ps / -14.2 ps         -28.3 ps / -27.6 ps         +7.6 ps / -24.6 ps
Slew pins over 320 ps (flow report, SS)         689                         481                         557
``core_clk`` spread, extracted (SS)             n/r                         71.8 ps                     59.4 ps
==============================================  ==========================  ==========================  ==========================

Where the violations are
~~~~~~~~~~~~~~~~~~~~~~~~

A0's 132: 71 on M2 to M4 (end-of-line keep-outs, 19 shorts on M2) at x = 180 to 210 um,
y = 160 to 175 um, in the band's rows just south of lane 1's record macros and round the pin
channel between them; 45 at x = 300 to 310 um (M6 spacings and shorts to VDD at x = 303.2 um and
32 rechecks on M2 to M4); 13 at x = 420 to 430 um on M6. None stands at R28's sites on the macros'
west edges, where the stacks were taken out.

B0's 15: M6 spacings and shorts at x = 178.9 to 179.1, 303.1 to 303.2 and 427.4 um, and a few on
M2 to M4 at x = 195 to 201 um. Those M6 sites lie over the low record macros, 2.7 um inside their
east (pin) edges (lane 1's macro spans x = 173.448 to 181.808 um): the landings of the stacks
that the grid keeps over the macros, where signal wires reach the pins on M6. The removal of
stacks within 1 um of an edge does not cover them.

Worst paths
~~~~~~~~~~~

Both outlines' worst path is the result hop from tile 3 to lane 0:
``result_launch_valid[12]_reg`` to lane 0's result clock gate enable
(``u_lane0.u_result.u_gate.u_icg``, A0 -146.9 ps, B0 -220.9 ps) and to lane 0's result
registers. The same path read on A0's global route after its repair (the stage's ``7_1_grt.odb``,
global-route estimates) and on its extraction:

========================================================  ==============  ==============
A0, ``result_launch_valid[12]_reg`` to the gate           Global route    Extracted
========================================================  ==============  ==============
Launch clock, late                                        902.2 ps        913.6 ps
Capture clock at the gate, early                          721.7 ps        726.5 ps
``QN``, ``BUFx5`` (x = 361.7 um)                          139.9, 138.4    134.5, 148.7
``BUFx6f`` (x = 248.1 um, 41 loads over x = 190 to 253)   190.4           213.4
``AND4x1`` at x = 190.1 um, with the wire before it       133.2           191.9
``BUFx2`` driving 99 um west, ``INVx1``                   92.9, 92.1      108.7, 105.4
Slack                                                     -23.0 ps        -146.9 ps
========================================================  ==============  ==============

The clocks differ by 11 ps at mid-corner (859.0 ps at the launch register, 847.5 ps at lane 0's
result registers); the 187 ps between late launch and early capture is the 5% derate on both
sides of an 860 ps tree whose common part ends at the trunk (24 ps back as reconvergence
pessimism), and the gate's clock pin stands ahead of its registers. The data path loses 116 ps to
the routed wires. Lane 0's result select (41 multiplexers on the valid's buffer) was placed at
x = 190 to 253 um, the middle of its four tiles' inputs, 100 to 160 um east of lane 0's registers
at x = 90 um and inside the area where A0's router left 71 violations: the four lanes' selects
meet there, south of lane 1's and lane 2's record macros. The slice probe hops into the probe
registers behave alike (``u_slice1.slot_valid[1]_reg`` to ``probe_fp[89]_reg``: -25.5 ps on the
global route, -123.0 ps extracted).

ECO stage
---------

=========================================  ==============================  ==============================
Step (resizer figures on the extraction)   A0                              B0
=========================================  ==============================  ==============================
Slew sizing, three rounds                  208, 68 and 53 drivers sized    225, 93 and 82 drivers sized
Slew and capacitance repair                503 slew, 2 capacitance pins;   555 slew, 4 capacitance pins;
                                           321 buffers, 33 cells sized     349 buffers, 40 cells sized
Setup before and after repair              -95.3 -> -57.0 ps, 19           -129.9 -> -62.8 ps, 37
(10 ps margin)                             endpoints left,                 endpoints left,
                                           605 cells sized; worst          1,267 cells sized; worst
                                           ``u_md_ins.g_slot[0]``'s gate   ``u_tile0/probe_valid``
                                           enable
Long nets buffered                         1 (``u_slice0.grant``)          3
Hold repair, 6 ps margin                   -28.3 -> -1.1 ps, 301 buffers   -24.6 -> -2.6 ps, 183 buffers
Cells added, nets to route                 623, 1,981                      593, 2,384
Route pass 1                               four stops for pins without     two stops for pins without
                                           access point, on ``SE`` and     access point; 9 nets left
                                           ``SI`` pins of scan flops,
                                           each a new session;
                                           21 iterations, 33 violations
                                           on 30 nets
Route pass 2                               2,874 nets within 5 um of a     1,140 nets; two more access
                                           violation; 122 violations       stops (six in the stage); 21
                                           after 18 iterations, 1,358      iterations, 26 violations on
                                           after the 19th; stopped         27 nets
Route pass 3                               not reached                     10,796 nets within 15 um;
                                                                           stopped in its first iteration
=========================================  ==============================  ==============================

The stops for pins without access point came in the router's second iteration, not before it,
unlike B0's tile in R23. A0's named ``u_slice3.g_slot[0].fp_q[13]_reg/SE``,
``u_lane0.u_reorder.entry_lba[146]_reg/SE``, ``u_lane3.u_reorder.entry_pba[113]_reg/SI`` and
``u_md_rec.g_slot[0].data_q[50]_reg/SE``; B0's among others
``u_lane3.u_reorder.entry_fp[240]_reg/D``.

Receivers fenced again (trial)
------------------------------

R26 had fenced each column's receivers and their selects over their tile
(``COLUMN_FENCES=1``) when the clock put launch registers up to 136 ps after their receivers.
With the gate chains it was tried again in a scratch worktree and build folder on HEAD
(``make route-top COLUMN_FENCES=1 GLOBAL_ONLY=1``, same thread counts):

=============================================  ==========================  ==========================
A0 top (flow figures)                          Project build (8b7d2e9)     Receivers fenced
=============================================  ==========================  ==========================
Clock stage before repair                      -133.2 ps, TNS -5,915 ps    -82.7 ps, TNS -5,289 ps
Clock stage after repair                       -24.1 ps, TNS -190 ps       -5.7 ps, TNS -52 ps
Global route before repair                     -148.4 ps, TNS -37,661 ps   -543.9 ps, TNS -64,378 ps
After repair pass 1 and full reroute           -67.8 ps, TNS -1,398 ps     not reached (stopped in
                                                                           its repair pass)
=============================================  ==========================  ==========================

The fences gain on placement estimates and lose on the global route by 395 ps, as in R26: every
hop then runs the full distance between its tiles on the routed wires. Not used; the paths of
that global route were not read.

What the runs give
------------------

* The stack removal holds at the macros' west edges: no violation is left where R28's were.
  B0's route stage left 15 violations against R31's 359. The stacks over the low macros 2.7 um
  inside their pin edges are the next grid fault (both outlines).
* Setup after the ECO's repair stays about 60 ps short in both outlines (resizer figures), on the
  hops across the die and the metadata insert gate's enable. Their causes are in placement (the
  lanes' result selects and the slices' probe selects at the middle of their inputs, in the most
  crowded part of the band) and in the clock tree (the band's delay chains lie below each
  column's tap, so a hop between columns shares only the trunk and keeps the derate on about
  600 ps of its clock path). Repair on the routed database cannot reach those.
* The top's ECO stage takes longer than the route stage: each access stop about 12 minutes, and
  a route pass of 20 iterations about 70 minutes at 10 threads.

Layouts: ``pictures/dedup_top_r32_routed.png`` (A0) and ``pictures/dedup_top_b0_r32_routed.png``
(B0), route-stage databases, placement density shown. Not run: sign-off of either top, flat
timing, the IR analysis of the grid without the stacks.
