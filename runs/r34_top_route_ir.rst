R34: the A0 top of the mended coalescer routed in detail; its grid starves the record macros
============================================================================================

R33's global route of the A0 top (mended coalescer, shift SDC with ``scan_reg_clk``, supply
stacks within 3.5 um of a record macro's edge taken out) was routed in detail with
``make route-top ROUTE_FROM_GLOBAL=1`` (commit 0ed5b20, 10 router threads). The route-stage
database was then finished in a scratch worktree, standing in for the ECO's output as in R24,
and run through sign-off's checks without the function checks, the deck's DRC and the lock
(``signoff run signoff/dedup_top.toml --only size,equiv,rtl,structure,crossings,frozen,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,levels,goals -j 4``). A run with ``--only`` is no sign-off. At the
same time the ECO stage (``make eco-top``) ran on the route-stage database in the project's build
folder, and the B0 tile's ECO stage ran to its end.

Route stage
-----------

Flow figures (extracted wires): setup -146.1 ps at SS (TNS -5.46 ns), hold -15.6 ps at SS and
-5.6 ps at FF, 49 router violations after 17 iterations (R32: -146.9 ps, 132 violations). The
detailed route took 10,119 s and 10.0 GB. ``core_clk`` spread 53.8 ps at SS, port registers within
17.9 ps; ``reg_clk`` spread 22.0 ps.

The worst path is a result hop: ``result_launch_valid[8]_reg`` (x = 339.8 um) to lane 0's
result gate (-146.1 ps), which did not appear among the twenty worst paths of the global route
(-55.2 ps there). Its first net, from the launch register's QN to a placement buffer at
x = 274.9 um, has a half-perimeter of 69.9 um and 196.9 um of routed wire: both pins lie at
y = 163 to 167 um, and the router took it south over tile 2 on M6 and M7 down to y = 101 um and
back, so the register's QN drives 33.6 fF with a 285 ps edge. The launch register is clocked
926.5 ps at SS and the gate 710.8 ps, so the hop also loses 216 ps to the gate's place high in
its branch. Then come slice 0's slot state into the probe register (``probe_fp[19]``, -133.3 ps)
and ``u_slice3.priority_lane[1]_reg`` into ``probe_fp[212]`` (-94.0 ps), the class of R32.

Sign-off's checks on the route-stage database
---------------------------------------------

=========================  ====================================================  ===========================
Check                      R34 (R33 netlist and grid, route stage)               R24 (R17 netlist)
=========================  ====================================================  ===========================
Setup, func SS             -146.1 ps, 264 of 22,454 endpoints, TNS -5.46 ns      -228.4 ps, 375 endpoints
Hold, func SS / TT / FF    -15.6 ps (119) / -5.2 ps (20) / -5.6 ps (36)          -12.0 / -6.2 / -14.2 ps
Hold, shift SS / TT / FF   -15.6 / -5.2 / -5.6 ps; output hold -2.3 ps at FF     n/r
                           (6 ports)
Slew, SS                   381 pins over 320 ps, worst ``probe_fp[129]_reg/SI``  732 pins
                           584.2 ps
Clocks                     port skew 17.9 ps; clock slew 80.9 ps at TT on 10     37.7 ps; 102.0 ps on 20 pins
                           pins (``s_axil_rdata[16]_reg/CLK``)
IR drop                    4.36% VDD (30.6 mV at lane 0's low record macro),     0.971%, passes
                           5.96% VSS (41.7 mV at lane 1's), fails the 2.0%
Power, workload            79.1 mW (71.5 mW in the macros' figures)              78.8 mW
Routing, LVS               48 router violations; 13 shorts                       32; 8 shorts
Structure, equivalence,    pass                                                  pass
RTL, crossings, grid,
macros, SDC, placement
=========================  ====================================================  ===========================

The verdict line read SIGNOFF FAIL: ``ir`` fails with no pending row (the top's IR passed before),
and ``goals`` reads the bench figures that the run left out. Shift-mode setup passes with more
than 6.1 ns. Figures from build/signoff/dedup_top/report.json of the scratch worktree.

Paths between the two clock trees
---------------------------------

``flow/lib/final_timing.tcl`` now reports the worst path each way between the two clocks of a
mode. Run on this database (sign-off's extraction rules, one corner a session):

=================================  ===================================  ===================================
Shift mode, hold                   SS                                   FF
=================================  ===================================  ===================================
``scan_clk`` to ``scan_reg_clk``   +48.3 ps (``u_reg.write_strobe``)    +22.1 ps (``u_reg.write_data[6]``)
``scan_reg_clk`` to ``scan_clk``   +49.3 ps (lane 2's counter select)   -5.6 ps (``u_lane1.stop_request``)
=================================  ===================================  ===================================

The one miss is the func mode's worst hold path at FF, which the ECO stage's hold repair takes
(below); it is not a shift link.

Own checks on this database
---------------------------

* ``make check-scan-top`` on sign-off's netlist of this layout and R18's tile: SCAN PASS on all
  eight chains of the top (2,875 and 2,876 flops, through the tiles' chains).
* ``make check-xprop-netlist`` on the same two netlists: XPROP PASS. ``make check-xprop`` (RTL and
  synthesized netlists) and ``make check-scan-tile`` on R18's final tile netlist: PASS.
* ``make check-flat-timing`` with this run's sign-off folder: FAIL in every mode and corner; func
  SS -146.1 ps setup (the top alone gives the same), -50.3 ps hold (-15.6 ps top alone); func FF
  +107.1 ps setup, -19.1 ps hold. Flat hold reads 34.7 ps (SS) and 13.5 ps (FF) worse than the
  top alone with the tile's model, as in R24.

Cause of the IR drop
--------------------

A record macro is 8.36 um wide. Taking out the stacks within 3.5 um of both of its edges
(8f53c4c) left at most one M5 strap pair over its middle 1.36 um with stacks to M8, so most of
the macro's current reaches its M4 bars along 0.12 um M5 straps from beyond its rows. The worst
nodes of both rails are the record macros themselves. An estimate on the grid-stage database
alone (only the record macros and the tiles draw current, the M9 pins held ideal, the layer
resistances of sign-off's IR run; an uncommitted comparison, not sign-off), average drop:

=================================  ==============  ==============  ===============================
Stacks taken out at record macros  VDD             VSS             Vias and landings taken out
=================================  ==============  ==============  ===============================
none (R24's grid)                  0.66 mV         1.14 mV         0
within 1 um of both edges          1.12 mV         2.10 mV         192
within 3.5 um of the pin edge      8.62 mV         17.6 mV         384
within 3.5 um of both edges (R33)  19.1 mV         59.1 mV         576
=================================  ==============  ==============  ===============================

Taking them out at the pin edge only still costs eight times the 1 um grid, so the grid stage
goes back to 1 um (184c2f8), and R32's M6 violations at the stacks 2.7 um inside the low macros'
pin edges come back as a routing item to solve another way. The estimate's worst nodes are not
physical (the solver lumps each block's current), so only its averages are compared.

ECO stage and B0 tile
---------------------

* Top A0 ECO stage on the route-stage database: slew repair (three sizing rounds, 313 buffers),
  then setup repair to -48.0 ps on 19 endpoints (resizer figure; R32: -57.0 ps) and hold repair
  to -2.6 ps (248 buffers). Its first route pass stopped at a pin without access
  (``u_lane0.u_reorder.entry_fp[17]_reg/D``) and ran again with that net unrouted; that run was
  at 632 violations after its twelfth iteration when the session's runs were stopped. No ECO
  database exists. Since this layout fails IR, it is not taken further.
* Tile B0 ECO stage (``make OUTLINE=B0 final-tile views-tile-b0``, 4 threads): its third route
  pass left 4 nets with 3 violations, so the stage failed as it did in R33's session, and there
  are still no B0 tile views of the current scripts; the B0 top was not started.

Next
----

A0 top from the grid stage on the 1 um grid (184c2f8): it was started in a scratch worktree (4 threads)
and passed its placement and clock stages in this session (the global route was stopped); those
stages were copied into the build folder, whose stamps match 184c2f8's scripts. Its clock stage after
repair reads -21.2 ps at SS (TNS -141 ps) and hold -15.3 ps at FF, flow figures on placement
wires (R33's grid: -16.4 ps, -11.5 ps); ``core_clk`` spreads 61.8 ps at SS. Then the
detailed route, the ECO stage, sign-off, and the B0 tile's ECO failure.
