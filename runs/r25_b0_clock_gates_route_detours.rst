R25: B0 tile, clock gates by region (dropped) and the route stage's detoured buffers
====================================================================================

R23 left the B0 tile at -53.7 ps on the way clock gates' enables and -82.5 ps at the output
``res_pba[25]`` (sign-off on its route-stage database). This record gives two changes made for
those classes and the runs that judged them. All runs are the committed flow of their commit,
``make OUTLINE=B0 final-tile views-tile-b0`` at 4 threads in a scratch worktree and build folder;
figures are the flow's own, at SS for setup and FF for hold.

Clock gates across the middle macros
------------------------------------

In R23 way 0's clock gate (west channel, x = 22.2 um) took its clock from a leaf buffer of the
register tree in the east channel (``clkbuf_3_4__f_core_clk`` at x = 75.7 um): 71 um of wire
over the middle macro pair, a 228 ps edge at the gate's clock pin, and 76 ps of setup at its
enable against 34 ps at way 2's gate. A count over the route-stage database found 25 gates
whose leaf stood more than 30 um away, 11 of them in the west channel on leaves in the east one.
The tree builder clusters the gates that hang on ``core_clk`` without seeing the macros, where
the tile's clock script already splits the registers by region (``flow/dedup_tile/clock.tcl``).

Commit 7b51a8c split the clock gates by region as well, for B0. The tree then kept each gate in
its own region (3 gates over 30 um from their leaf, none across the macros) and the clock stage
read -37.3 ps against -47.1 ps, but on the routed wires the tree builder had delayed the
registers to the gated branches behind the new region buffers (eight delay buffers before the
south registers):

=====================================  ===========================  ===========================
B0 tile (flow figures)                 R23                          Gates split by region
=====================================  ===========================  ===========================
``core_clk`` mean arrival (SS)         358.5 ps, spread 117.5 ps    429.8 ps, spread 64.7 ps
Way 2 macro clock against the          n/r                          171 ps early
registers that write it
Route stage, extracted                 -83.9 ps, TNS -512 ps        -97.8 ps, TNS -1,110 ps
ECO stage, after repair                -37.6 ps                     -97.8 ps (no gain)
=====================================  ===========================  ===========================

The worst path became the probe's ``probe_valid`` input into way 2's gate enable: the gate's
clock pin arrived 257.1 ps before the register from which the input budget counts (205.3
against 462.4 ps at SS), where R23's sign-off had 210.6 ps (176.5 against 387.1 ps). The split
was taken out again (fa9ff5a); its logs are not kept in the repository.

Buffers of the route stage's repair
-----------------------------------

The route stage's repair passes buffer nets along their global routes, and in R23 they left
chains that ran up one channel and back (``res_pba[25]``: ``wire5445`` at y = 92.3 um, then
``wire6236`` at 60.8 um, 172 ps in its last net). The route stage of B0 now moves such buffers
after each repair pass, with the measure that placement uses (``relocate_detours``,
``flow/dedup_tile/detours.tcl``), before legalization. The run below (R25) is the tile with the
R23 tree and that move (commit fa9ff5a).

==========================================  ======================  ======================
B0 tile (flow figures)                      R23                     R25
==========================================  ======================  ======================
Clock stage after repair                    -47.1 ps                -44.6 ps
Global route before repair                  -246.3 ps, TNS -28,667  -191.1 ps, TNS -29,308
Buffers moved after repair pass 1           none                    6 (1,362 um of wire)
After repair pass 1 and full reroute        -126.7 ps, TNS -2,923   -115.9 ps, TNS -1,020
Buffers moved after repair pass 2           none                    3 (119 um of wire)
After repair pass 2 and full reroute        -41.8 ps, TNS -97       -46.5 ps, TNS -248
Overflow before detailed routing            1 edge, 1 track         3 edges, 1 track
Detailed route                              16 iterations, 0 left   19 iterations, 0 left
Route stage, extracted                      -83.9 ps, TNS -512      -62.4 ps, TNS -524
Hold, FF, extracted                         +6.2 ps                 +1.9 ps
``core_clk`` mean, port registers (SS)      358.5 ps, within 34.0   n/r
==========================================  ======================  ======================

Violations after each iteration of the detailed route:

.. code-block:: text

   11,018  2,973  2,919  310  78  47  47  4  4  3  3  3  3  1  1  1  1  1  0

The worst extracted paths are now an output (``res_pba[19]``, -62.4 ps: a ``BUFx16f`` of the
route stage's repair drives 45.5 fF up the west channel to the output buffer at the north edge,
180.6 ps in that one net), the ``probe_soon`` input into the way gates' enables (-50.9 to
-41.0 ps) and the queue head into the ways' write data (-35.8 ps). The ECO stage's repair
(swaps, sizing, a ``BUFx6f`` beside the driver of the widest net on each failing path) read
-50.9 ps on way 0's gate enable, 43 endpoints.

Sign-off on the route-stage database
------------------------------------

As in R23, the route-stage database was finished (fill, GDS) in a scratch worktree, standing in
for the ECO's output, and signed off there with the full configuration (``signoff run
signoff/dedup_tile_b0.toml -j 4``, not recorded): ``SIGNOFF FAIL``, 27 checks passing (routing,
LVS, DRC, IR, clocks, frozen netlist, equivalence, bench, coverage, mutants and gate-level
simulation among them), slack and electrical open, and ``record`` failing against R13's recorded
wire length (243,980 against 231,320 um).

=====================================  ==================================  ==================================
B0 tile, sign-off                      R23 (route-stage database)          R25 (route-stage database)
=====================================  ==================================  ==================================
Setup, SS, registers and gates         -53.7 ps, 45 endpoints              -50.9 ps, 33 endpoints (TNS
                                                                           -0.44 ns), ``probe_soon`` into
                                                                           way 0's gate enable
Setup, SS, outputs                     -82.5 ps (``res_pba[25]``)          -62.4 ps (``res_pba[19]``), 4 of
                                                                           183 outputs
Hold, FF                               +6.2 ps                             +1.9 ps
Slew, SS                               6 pins, worst 419 ps                9 pins, worst 413.7 ps
IR drop                                0.689%                              0.685%
Clock slew, port skew                  36.9 ps, 34.9 ps                    37.8 ps, 32.2 ps
Power, workload                        16.67 mW                            16.64 mW
=====================================  ==================================  ==================================

The ECO stage
-------------

The ECO stage of this run (the committed stage of fa9ff5a, whose route passes still started
each other's sessions from inside, see R26) ran to its end: its first pass ended after 40
iterations at 2 violations, its second at 1, and its third reached none after 27 iterations.
Violations after each iteration:

.. code-block:: text

   pass 1  1,720  67  55  36  36  5  5  5  5  4  4  4  4  3 ... 3  2 ... 2
   pass 2  1,175  196  122  105  97  33  15  14  14  3 ... 3  1 ... 1
   pass 3  2,834  336  249  89  71  68  68  3  2 ... 2  1 ... 1  0

=====================================  ===========================  ===========================
B0 tile (flow figures, extracted)      Route stage                  After the ECO stage
=====================================  ===========================  ===========================
Setup, SS                              -62.4 ps, TNS -524 ps        -68.9 ps, TNS -469 ps
Hold, FF                               +1.9 ps                      +6.7 ps
Slew pins over 320 ps, SS              n/r                          2 (worst 344.7 ps)
=====================================  ===========================  ===========================

The outputs no longer lead after the ECO stage; every one of the worst paths now starts at the
``probe_soon`` input and ends at a way clock gate's enable (-68.9 to -24.6 ps). That input is
budgeted to arrive 320 ps after the register nearest the tile's mean clock, and way 0's gate
takes its clock 224.6 ps before that register (166.4 against 391.0 ps at SS), since the gated
branch below each gate is balanced to the registers;
R24's flat timing found the top delivering ``probe_soon`` 418.8 to 480.2 ps after the tile's
clock, so both sides of this hop miss. It is the B0 tile's open class, and its cause is in the
probe's timing (the enable of a way's clock for the next cycle comes from a port in the same
cycle), not in the route.

Sign-off after the ECO stage
----------------------------

The ECO stage's output was finished with the committed stages (fill, GDS, final parasitics,
views of the three corners, ``make OUTLINE=B0 final-tile views-tile-b0``) and signed off in the
same scratch worktree (``signoff run signoff/dedup_tile_b0.toml -j 4``, not recorded). The
build folder was then copied into the project's, whose B0 stamps match the committed scripts
(the ECO stage's stamp was written again for 890d42b, which changes how its sessions follow
each other and not what they do).

``SIGNOFF FAIL``, 26 checks passing (routing with no violation, LVS, DRC, IR, clocks, frozen
netlist, equivalence, bench, coverage, mutants and gate-level simulation among them), slack and
electrical open, ``record`` failing against R13's recorded wire length (243,899 against
231,320 um); ``lock`` was not applicable there, since that worktree has no lock beside it (the
route-stage run above passed it).

=====================================  ==================================
B0 tile, sign-off                      R25 after the ECO stage
=====================================  ==================================
Setup, SS                              -68.7 ps on 24 of 7,146 register and gate endpoints (TNS
                                       -0.47 ns), all at way clock gate enables from
                                       ``probe_soon``; every output passes
Hold, FF / SS                          +6.7 ps / +24.2 ps
Slew                                   2 pins over 320 ps (worst ``_19953_/A``, 344.7 ps at SS)
IR drop                                0.685%
Clock slew, port skew                  37.8 ps, 31.3 ps
Power, workload                        16.64 mW
Router violations, DRC                 0, 0
=====================================  ==================================

The same database was then signed off in the project's build folder with ``--record``
(``signoff run signoff/dedup_tile_b0.toml -j 6 --record``): ``SIGNOFF OPEN``, 27 checks
passing (``lock`` among them), every failure on the pending list (slack and electrical, figures
as above), and its 14 figures written to ``runs/signoff.csv`` in place of R13's.

Layout: ``pictures/dedup_tile_b0_r25_final.png``. This is the first B0 tile database that passed
through its ECO stage; its views are the B0 top's inputs.

Not run in this record: the top's B0 outline on these views.
