R35: the B0 tile's ECO on its guides and its sign-off, the A0 top's route on the 1 um grid, the B0 top's global route
=====================================================================================================================

Commits 1135778 to the commit that adds this record, the project's build folder (``build/`` under
/var/cache), runs at fixed thread counts: the A0 top's route stage at 10 router threads, every
other stage at 4.

B0 tile: ECO stage on its guides
--------------------------------

R33's B0 tile route stage (-46.5 ps extracted, no router violation) went through the ECO stage
twice in R33 and R34 with the windows plan, and both times its third route pass left three
violations at the north-east corner of way 2's macro (x = 73.4 um, y = 130.4 to 131.7 um): an
M2 spacing between a write data net and the macro's edge and two shorts on M3 and M4. The corner
holds the macro's write enable, chip enable and clock pins (y = 130.5, 130.8 and 131.1 um), and
the nets that repair added or lengthened (``wire6584`` to an output buffer north of the macro)
pass it into the channel. The route stage had routed the same corner clean, so the ECO stage's
B0 plan is now ``guides`` (a51655f): after repair every signal net loses its wires and is routed
again on the incremental global route's guides, which for every net that repair left alone are
the route stage's.

* Repair: 3 sizing rounds for slew, setup -44.2 ps after repair (resizer figure), 27 cells added,
  118 nets changed.
* Route pass 1 (all 22,604 signal nets): 11,906 violations after the first iteration, none after
  the 21st; 54 minutes at 4 threads. One session; no second pass.
* Extracted: setup -59.5 ps at SS (TNS -0.30 ns), hold +23.5 ps (SS) and +7.1 ps (FF); port
  registers within 47.9 ps. The full reroute cost 15 ps against the resizer's figure, on the
  ``probe_soon`` class of R25 and on one output (below).

The A0 tile keeps the windows plan. Its ECO stage run again with the new ``flow/lib/eco.tcl`` (in
a scratch worktree, same inputs and command) wrote a database byte for byte equal to R33's, and
a SPEF equal but for its date line, so its stamp, database and SPEF were taken into the build
folder and no later A0 stage changed.

``make OUTLINE=B0 final-tile views-tile-b0`` then finished the tile and wrote its views (one
corner a session). ``signoff run signoff/dedup_tile_b0.toml -j 2 --record``:

=======================  ======================================================================
Check                    R35 B0 tile
=======================  ======================================================================
Verdict                  SIGNOFF OPEN, 28 passed; open: slack, electrical
Setup, func SS           -58.6 ps on 13 of 7,146 endpoints (TNS -0.27 ns): ``probe_soon`` into
                         the four way clock gates' enables (-58.6 to -47.6 ps) and way 0's
                         macro address (-23.5 ps); ``res_pba[26]_reg`` to its output, -25.1 ps
Setup, func TT / FF      +29.4 / +60.4 ps
Hold, SS / TT / FF       +23.5 / +14.3 / +7.1 ps
Slew                     2 pins: ``place1815/A`` 411.8 ps, ``output3506/A`` 339.9 ps (SS)
Clocks                   port skew 47.9 ps, clock slew 35.9 ps
IR, power                0.685%, 16.65 mW
Routing, DRC, LVS        0 router violations, 0 deck markers, pass
Bench, coverage,         pass; 250 blocks per 1,000 cycles, round trip 11; lines and branches
mutants, gatesim         100%; mutants 29 of 30 and 19 of 20
=======================  ======================================================================

The output path: ``res_pba[26]`` leaves through three wire buffers of the route stage and a
BUFx24 that drives 43.2 fF into the output buffer, whose input edge (339.9 ps) is the second
slew pin; the output buffer alone takes 168.6 ps. The reroute lengthened that net after the ECO's
slew repair had judged it.

Own checks on the B0 tile's final netlist (sign-off's ``layout/final.v``): ``make check-scan-tile``
SCAN PASS on all eight chains (410 flops each); ``make check-xprop-netlist`` with the A0 top's
synthesized netlist XPROP PASS. ``make check-pins-tile`` on R33's A0 and this B0 final tile: 331
of 331 kept pins identical, 349 north pins sliding (``pins_dedup_tile.txt``). The floorplan check
(``scripts/check_floorplan.tcl``) failed on both B0 levels before it ran any check, since it
opened the B0 build's chain file, which does not exist; B0 is laid out from A0's scan netlists,
so it now reads A0's, and passes on both B0 levels and both A0 levels.

A0 top: route stage on the 1 um grid
------------------------------------

``make route-top`` on the grid of 184c2f8 (stacks within 1 um of a record macro's edge taken
out), from the clock stage built in R34:

Flow figures, setup at SS and hold at FF (placement and global-route wires):

==========================================  ==============================  ============================
Stage                                       R33 (grid of 8f53c4c, 3.5 um)    R35 (grid of 184c2f8, 1 um)
==========================================  ==============================  ============================
Global route before repair                  -193.6 ps                       -155.2 ps, TNS -24.7 ns
After repair pass 1, before the reroute     n/r                             -182.4 ps, TNS -42.6 ns
After repair pass 1 and full reroute        -55.2 ps, TNS -1.80 ns          -97.6 ps, TNS -3.75 ns
Hold after pass 1 (SS / FF)                 -2.0 ps / -8.6 ps               -5.1 ps / -4.1 ps
``core_clk`` after the reroute (SS)         n/r                             spread 75.6 ps, port
                                                                            registers within 18.9 ps
==========================================  ==============================  ============================

The detailed route (17 iterations at most, 10 threads) went from 23,784 violations after its
first iteration to 1,079 after the 9th, 733 after the 11th, 477 after the 12th and 302 after the
14th; R34's route on R33's grid stood at 181 after its 11th and ended at 49. It was stopped
in its 15th iteration, so no route-stage database of this grid exists.
The router writes its report only at its end, so the places of the violations were not read.
R32's route on this grid left 132, most on M6 at the supply stacks that it keeps 2.7 um inside
the low record macros' pin edges; on R33's grid those stacks were gone and the record macros
starved (R34). The grid needs stacks over every record macro that stay clear of its pin access;
that grid is not designed yet.

B0 top: through its global route
--------------------------------

``make OUTLINE=B0 cts-top`` on this run's B0 tile views, then ``make OUTLINE=B0 route-top
GLOBAL_ONLY=1`` (4 threads; the router thread count of the stage is 10):

Flow figures, setup at SS and hold at FF:

==========================================  ======================================
Stage                                       R35 B0 top
==========================================  ======================================
Clock stage after repair                    -20.0 ps, TNS -0.39 ns; hold -13.7 ps
Shift hold before and after its repair      -76.0 ps -> +4.9 ps (FF)
Global route before repair                  -163.8 ps, TNS -52.3 ns; hold -23.9 ps
After repair pass 1 and full reroute        -46.3 ps, TNS -6.08 ns; hold -3.8 ps
``core_clk`` on the global route (SS)       mean 837.3 ps, spread 42.4 ps, port
                                            registers within 11.4 ps
==========================================  ======================================

The worst path after repair enters at ``md_ins_fp[40]`` into the metadata insert slot's register
(-46.3 ps); then come lane 0's reorder head into its coalescer's next extent address and record
gate (-43.8 to -41.8 ps) and ``md_ins_pba[45]`` (-40.9 ps). Layout:
``pictures/dedup_top_b0_r35_global_route.png`` (global-route database, routing congestion); the
band above the tiles is the crowded part, most of all round the record macros and the middle
two columns.

``make check-pins-top`` on the clock-stage databases of both tops: 1,602 of 1,602 kept pins
identical, no pin on B0's north edge (``pins_dedup_top.txt``).

Not run
-------

The A0 top's ECO stage, finish and sign-off; the B0 top's detailed route, ECO stage, finish and
sign-off; flat timing, scan shift and the four-state check on new top netlists; views of either
top; the pin comparison on final top layouts; release 1.0.
