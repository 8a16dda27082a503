R27: B0 tile, the late select of ``probe_soon`` placed beside the way gates
============================================================================

R25 signed the B0 tile off at -68.7 ps, every failing endpoint a way clock gate's enable or a
way macro's address reached from the ``probe_soon`` input. R25's record put the cause in the
probe's timing. This record corrects that: the same paths keep 37 to 92 ps in A0 (R18), and B0
loses them in placement. All runs are the committed flow of their commit,
``make OUTLINE=B0 final-tile views-tile-b0`` at 4 threads in a scratch worktree and build folder;
figures are the flow's own unless marked as sign-off's.

The paths in A0 and B0
----------------------

Both tiles take ``probe_soon`` at the same north pin (x = 41.66 um), and both netlists reach the
gate enables through the same six gates: an inverter and an ``AND5`` that form the insert read
(the insert conditions with ``probe_soon`` low), a ``NAND3``, an inverter, an ``OR3`` and an
``AO21``. The synthesized netlist does not keep ``probe_soon`` as the last select
(``rtl/slice_arbiter.v``): the insert read, which the insert FIFO also takes, leads. Sign-off's
timing of the final layouts (func, SS), read with the sign-off run's own netlist, parasitics and
constraints:

==============================================  ===========================  ===========================
``probe_soon`` to way 0's gate enable           A0 (R18)                     B0 (R25)
==============================================  ===========================  ===========================
Reference register's clock                      399.3 ps                     390.8 ps
Gate's clock pin                                140.2 ps                     166.4 ps
Path inside the tile, pin to enable             303.4 ps                     452.5 ps
Slack                                           +40.1 ps                     -68.7 ps
Insert read gates (``_17041_``, ``_17043_``)    x = 78 um, y = 122 um (east  x = 59 um, y = 5 um (below
                                                channel, upper part)         the macros)
==============================================  ===========================  ===========================

B0's north edge lies 8 um above the macro row, against 24.5 um in A0, and the placer put the
insert read beside the insert FIFO below the macros. ``probe_soon`` then ran 134 um down the
channel and back up to the gates and macro pins, behind eight buffers. The gate clock itself
comes later in B0 than in A0, so the hop's budget is not what misses.

Fence for global placement (dropped)
------------------------------------

Commit 99b65c6 fenced the 35 cells of ``probe_soon``'s cone that lead to a way macro's input or
a way gate's enable into the upper part of the east channel (x = 75.6 to 91.3 um,
y = 101.5 to 131.5 um) through global placement. Global placement then took another course
for the whole tile:

==========================================  ======================  ======================
B0 tile (flow figures)                      R25                     Fence (99b65c6)
                                                                    and 01663c6
==========================================  ======================  ======================
Placement, after repair                     +3.3 ps                 -0.3 ps
Clock stage after repair                    -44.6 ps, TNS -160      -38.5 ps, TNS -622
Global route before repair                  -191.1 ps, TNS -29,308  -301.1 ps, TNS -78,039
After repair pass 1 and full reroute        -115.9 ps, TNS -1,020   -128.6 ps, TNS -30,540
After repair pass 2 and full reroute        -46.5 ps, TNS -248      -90.9 ps, TNS -21,611
==========================================  ======================  ======================

The run was stopped in detailed routing. Its first route stage had also stopped in repair on a
net that fed one of the held buffers at the channel mouths (RSZ-3006 on ``insert_decide``,
driven by an ``INVx1`` over 73 um). For the runs that followed, the clock stage hung the mouth
buffers of an enable on a held buffer of their own beside its driver, and the enable's other
loads on another (01663c6), so that no net that repair may buffer held a held pin; the second
fence run above used it. A0 has no such enable, and its clock stage gave the same database.

Cells moved after global placement (dropped)
--------------------------------------------

Two runs kept global placement as R25 had it and moved cells of the select afterwards, before
legalization and repair: 0a0c1c0 moved every one that stood outside the upper part of the east
channel to the centre of those inside it (24 of 61 cells, 1,252 um in all), and 31dc9c4 moved
only those below the macro row to the rows above the middle macro pair (7 of 61 cells, 906 um).

==========================================  ======================  ======================  ======================
B0 tile (flow figures)                      R25                     Into the east channel   From below the macros
                                                                    (0a0c1c0)               (31dc9c4)
==========================================  ======================  ======================  ======================
Clock stage after repair                    -44.6 ps, TNS -160      -31.9 ps, TNS -77       -110.1 ps, TNS -3,616
Global route before repair                  -191.1 ps, TNS -29,308  -244.8 ps, TNS -23,223  -223.7 ps, TNS -33,270
After repair pass 1 and full reroute        -115.9 ps, TNS -1,020   -204.5 ps, TNS -21,208  -151.6 ps, TNS -13,117
After repair pass 2 and full reroute        -46.5 ps, TNS -248      -62.9 ps, TNS -116      -90.2 ps, TNS -2,494
Detailed route, violations left             0                       0                       0
Route stage, extracted                      -62.4 ps, TNS -524      -82.3 ps, TNS -743      -85.3 ps, TNS -5,621
ECO stage's repair on the extraction        -50.9 ps                -82.3 ps                -74.5 ps
ECO stage, extracted                        -68.9 ps, TNS -469      failed: its third pass  -81.0 ps, TNS -2,852
                                                                    left violations on 18
                                                                    nets
==========================================  ======================  ======================  ======================

With the whole select in the east channel, the enables of the west channel's gates crossed the
middle macro pair: the last net into way 1's enable (``place1664``, a ``BUFx6f``) carried
28.2 fF and a 193.6 ps edge, and the worst path (-82.3 ps) began at ``probe_valid``, the other
late input of the select. Moving only the cells below the macros left the queue head into way
2's write data (-85.3 ps) and ``probe_valid`` into the gate enables (-81.2 ps) at the top of
the list. Neither beat R25, and both were taken out again (13679a9) with the clock stage's
held drivers of the mouth buffers (see above), so that R25's stages match the committed
scripts; R25 stays the B0 tile and its sign-off (SIGNOFF OPEN, -68.7 ps) stands.

The runs differ from R25 far more than the few moved cells explain: every stage after
placement takes another course, and the spread between them (-62.4 to -85.3 ps extracted) is
larger than what the select gains. The hop into the way gates keeps little margin in B0 in any
of them, because the gates take their clock about 230 ps before the registers from which the
input budgets count. What remains to be tried is in the netlist: a gate enable that does not
wait for ``probe_soon`` (the access of the cycle without the late select, with the macro's own
chip enable still choosing), or the late select kept as the last gate through synthesis. Either
is an RTL change to the tile, for both revisions.

Weakness found: a net that repair must buffer and that feeds a held buffer (a mouth buffer of
the clock stage) stops the route stage with RSZ-3006. R25's placement does not meet it; the fence
run did, on ``insert_decide``. The clock stage's fix (01663c6) was taken out with the placement
changes and is not in the flow.

A0 against the changed scripts
------------------------------

The placement and clock scripts changed for B0 only, and after each change the A0 stages that
read them were run again in a scratch build folder (``make final-tile views-tile``, 4 threads):
placement wrote the same database as R18 each time (``5_place.odb``, MD5 ad99ca80), and the
clock stage the same ``6_cts.odb`` (MD5 7b1dba54; its intermediate ``6_1_cts.odb`` differs in
its bytes from run to run, the database after it does not), so every later A0 stage stayed up to
date. The same was done after the changes were taken out.
