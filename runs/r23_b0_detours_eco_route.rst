R23: B0 tile, buffers moved off the wrong channel, and the ECO stage's route passes
===================================================================================

R21 routed the B0 tile and signed it off on its route-stage database, because its ECO stage
stayed in its second route pass at 8 violations for two and a half hours. Its worst paths ran a
write data bit of ways 2 and 3 (east channel) through a buffer 51 um up the west channel. This
record gives the cause of both, the changes, and the runs that judged them. All runs are at 4
threads unless stated; figures are the flow's own, at SS for setup and FF for hold.

Buffers legalized into the wrong channel
----------------------------------------

The worst path of R21 (-86.4 ps at SS, extracted):

.. code-block:: text

   place1724/Y (BUFx6f)  below the macros, at ( 54.8,  42.9) um     17.0 fF   45.1 ps
   place1723/Y (BUFx6f)  west channel,     at ( 37.4,  98.6) um     34.6 fF   79.1 ps
   wire5405/Y  (BUFx16f) east channel,     at ( 82.4,  59.9) um     19.1 fF  198.2 ps
   u_way2.u_ram/wd_in[42], u_way3.u_ram/wd_in[42]  east channel pins

Placement repair (``repair_design``) had put ``place1723`` on a straight Steiner tree between
the logic below the macros and the east channel, that is over the middle macro pair, and
legalization moved it to the nearest free row, at the west channel's east edge. Its net to the
east channel then went down the west channel, under the macros and up again. No layer below M5
runs east to west over a way macro, so the router has no shorter way.

A measure of such cells (``flow/dedup_tile/detours.tcl``): the wires of each buffer and
inverter, from its input net's driver and to its loads, are counted once straight and once round
the macro row (a path between two points in the row's height, with a macro between them, goes
to the row's lower or upper edge, whichever is shorter, and back). On R21's placement 85 cells
lose 20 um or more to the detour, 16 mm in all (``place1723``: 296.4 um, 97.5 um at its best
place); A0's placement has 120, and meets timing with them. The placement stage of B0 now moves
each such cell to the point of a 2 um grid, clear of the macros, where its wires are shortest,
after electrical repair and again after timing repair, and legalizes (``relocate_detours`` in
``flow/dedup_tile/setup.tcl``, B0 only, so that A0 stays as released).

Trial at global route (scratch build folder, ``GLOBAL_ONLY=1``), against R21 run 2:

==========================================  ======================  ======================
B0 tile (flow figures)                      R21 run 2               R23 trial (cells moved)
==========================================  ======================  ======================
Cells moved at placement                    none                    83 and 2
Clock stage after repair                    -48.3 ps                -47.1 ps
Global route before repair                  -312.8 ps, TNS -55,157  -191.1 ps, TNS -29,308
After repair pass 1 and full reroute        -113.2 ps, TNS -450     -95.8 ps, TNS -290
After repair pass 2 and full reroute        -30.8 ps, TNS -134      -60.4 ps, TNS -260
Hold after pass 2, FF                       -4.7 ps                 +7.5 ps
==========================================  ======================  ======================

The global route before repair gained 122 ps and halved the failing sum; after the two repair
passes the trial's worst path is a way clock gate's enable (``u_way0.u_clock_gate.u_icg/ENA``,
-60.4 ps), the class that the ECO stage's buffering of long nets mends (R18). The detour shows
in the extracted figures, not at global route, so the change was taken into a full run.

The ECO stage's route passes
----------------------------

The ECO stage of R21 run 2 was run again on its own with the current scripts. Its first route
pass stopped on a pin without access point (``u_queue.entry_words[464]_reg/SE``, DRT-1231).
Where the first pass leaves violations, the second pass had rerouted every signal net with a
pin within 5 um of them, and in R21 that pass stayed at 8 violations through 42 iterations. A
second pass that took the wires of all signal nets and routed them again on the kept guides
went down to 2 violations by its 21st iteration and kept them to its 43rd (stopped). A copy of
that pass ended at 22 iterations to read them:

.. code-block:: text

   Metal Spacing  u_way2.u_ram  net6259  (73.42, 130.32) um  M2
   Metal Spacing  u_way1.u_ram  net5405  (39.92,  61.15) um  M4

``net6259`` is the queue gates' scan enable, from a ``BUFx16f`` below the macros to gate copies
in both channels and at the top of the west channel, which turns at the top of the east
channel into the rows above the macros. ``net5405`` runs from a repair buffer in the west
channel (``wire5408``) to one in the east channel (``wire5407``): the detour of the previous
section, made by the route stage's repair. Both are held at a macro edge by their guides: the
ECO stage's global routes are incremental and admit congestion.

The tile's second pass now routes the repaired placement again as the route stage does: a new
global route through the route stage's overflow gate (``flow/lib/overflow.tcl``), then a
detailed route of at most 30 iterations (``ECO_ROUTE_PLAN=all``). The top keeps the window
passes, bounded at 20 iterations each, since its full route takes hours; the tile's first pass
is bounded at 40 (A0's needed 34). On R21's ECO checkpoint, in a scratch folder at 3 threads,
the new global route left 2 edges one track short and the detailed route reached no violation
at its 13th iteration. Its extracted figures:

=====================================  =============================================
R21 run 2 with the ECO, full reroute   SS setup / FF hold
=====================================  =============================================
Setup                                  -153.4 ps, TNS -889 ps
Hold, FF                               +6.0 ps
=====================================  =============================================

Hold and the write data into ways 2 and 3 pass, but the new route took a net of R21's
detoured buffers (``wire5381`` to ``place1260``, 46.8 fF, 212 ps) on the probe's tag compare
(``probe_valid`` into ``select_tag_equal[3]_reg``, -153.4 ps): a full reroute after repair
gives up the routes that repair timed. The run below places B0 without those detours.

B0 in full with the cells moved
-------------------------------

The B0 tile was then built with the committed scripts (``make OUTLINE=B0 final-tile``) in a
scratch worktree and build folder, from its A0 scan netlist, 4 threads. Placement moved 83 and
then 2 cells.

==========================================  ======================  ======================
B0 tile (flow figures)                      R21 run 2               R23
==========================================  ======================  ======================
Global route before repair                  -312.8 ps, TNS -55,157  -246.3 ps, TNS -28,667
After repair pass 1 and full reroute        -113.2 ps, TNS -450     -126.7 ps, TNS -2,923
After repair pass 2 and full reroute        -30.8 ps, TNS -134      -41.8 ps, TNS -97
Overflow before detailed routing            1 edge, 1 track         1 edge, 1 track
Detailed route                              11 iterations           16 iterations, 0 left
Route stage, extracted                      -86.4 ps, TNS -2,433    -83.9 ps, TNS -512
Hold, FF, extracted                         -17.3 ps, TNS -1,193    +6.2 ps
``core_clk`` mean, port registers (SS)      n/r                     358.5 ps, within 34.0 ps
==========================================  ======================  ======================

The write data into ways 2 and 3 no longer leads: the failing sum fell to a fifth and hold
passes. The worst path is now an output, ``res_pba[25]`` (-83.9 ps), whose route-stage repair
buffers zig-zag up the west channel (``wire5445`` at y = 92.3 um, then ``wire6236`` at 60.8 um)
before the output buffer at the north edge, 172 ps in its last net: the buffers that the route
stage's repair adds are not yet moved off their detours as placement's are. The way clock gates'
enables follow (-53.7 to -24.3 ps), which the ECO buffers.

Sign-off on the route-stage database
------------------------------------

The ECO stage of this run had not ended when the session closed (below), so its route-stage
database was finished (fill, GDS) in a scratch worktree, standing in for the ECO's output, and
signed off there with the full configuration (``signoff run signoff/dedup_tile_b0.toml -j 4``,
not recorded, as R21's).

``SIGNOFF FAIL`` with 27 checks passing (routing, LVS, DRC, IR, clocks, frozen netlist,
equivalence, bench, coverage, mutants and gate-level simulation among them), slack and
electrical open, and ``record`` failing against R13's recorded wire length (243,590 against
231,320 um). Layout: ``pictures/dedup_tile_b0_r23_route.png``.

=====================================  ==================================  ==================================
B0 tile, sign-off                      R21 (route-stage database)          R23 (route-stage database)
=====================================  ==================================  ==================================
Setup, SS                              -86.4 ps, 94 endpoints              -53.7 ps, 45 endpoints (TNS -0.44
                                                                           ns); output ``res_pba[25]`` -82.5 ps
Hold, FF                               -17.3 ps, 135 endpoints             +6.2 ps
Slew, SS                               12 pins, worst 461 ps               6 pins, worst 419 ps
IR drop                                0.68% VDD, 0.50% VSS                0.689%
Clock slew, port skew                  passes                              36.9 ps, 34.9 ps
Power, workload                        16.60 mW                            16.67 mW
=====================================  ==================================  ==================================

The ECO stage run on this database stopped twice on pins without access point before any
routing (``u_queue.entry_words[145]_reg/D``, then ``entry_words[464]_reg/SE``), each time in a
new session that named another pin, which used up two of its three route passes; its third
pass was at 11 violations after 27 iterations and was stopped. A stop for pin access now
runs the same pass again in a new session with the named nets unrouted, without using up a
pass (at most eight times, ``flow/lib/eco.tcl``). The stage was run again with it: its first
pass stopped on the same two pins in turn and ran again each time, and was then routing (35
violations after its ninth iteration) when it was stopped at the session's close, so no ECO
database of R23 exists yet.

The first attempt at this run lost its route stage after the detailed route: a script that the
session was reading was replaced under it. The stage was run again from its start.

Not run in this record: sign-off of the scratch ECO database of R21 above.
