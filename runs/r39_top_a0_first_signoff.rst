R39: the A0 top through its ECO stage, finish and first full sign-off; the B0 top's route stage
===============================================================================================

Commit 7b0b921 (the sources of R38; this record, ``signoff/pending`` and ``runs/signoff.csv``
are the only changes after it), the project's build folder (``build/`` under /var/cache) as R38
left it. Stages ran at their fixed thread counts: the A0 top's ECO stage at 10 router threads,
the B0 top's route stage at 14 and its ECO stage at 10. The B0 stages ran beside the A0 top's at
a lower scheduling priority (nice 10), which changes no result, only the time.

The A0 top's ECO stage
----------------------

``make eco-top`` started from R38's route-stage database (168 router violations; -180.0 ps at
SS, TNS -6.07 ns, on its extracted wires; hold -23.3 ps at SS and -14.9 ps at FF). Every stage
before it was up to date. In the stage (``flow/lib/eco.tcl``, resizer figures until the
reroute):

* slew sizing in three rounds: 329, 204 and 186 drivers of pins within 10% of the slew limit,
  226, 90 and 72 of them sized up; then ``repair_design``: 524 slew and 3 capacitance
  violations, 320 buffers and 33 cells resized;
* setup repair from -105.2 ps to -44.4 ps (496 cells resized, 19 endpoints left, worst the
  first insert slot's clock gate enable); hold repair from -23.3 ps to -3.4 ps with 302 hold
  buffers;
* 622 cells added, 1,953 nets to route, then the route passes, each of at most 20 iterations:

  - pass 1 (the 1,953 nets): stopped once in its 2nd iteration at a pin without access point
    (``u_lane1.u_coalescer.next_lba[38]_reg/SE``, DRT-1231) and ran again with that net
    unrouted; it left 14 violations on 20 nets;
  - pass 2 rerouted 1,010 nets round them and left 6 violations on 8 nets;
  - pass 3 rerouted 5,883 nets round those (16,978 violations after its first iteration) and
    ended with 43 violations on 34 nets.

The stage printed ``eco: MISS: route pass 3 of 3 left 43 violations on 34 nets`` and finished
in four sessions (``eco_sessions: 4 sessions``), about 4 h 5 min after it started. Its
``reports/eco/route_misses.rpt``: 9 shorts (5 on M2, 1 on M3, 2 on M4, 1 on M5), 16 metal
spacings (M2, M3, M4, M6), 13 Lef58EolKeepOut, 3 Lef58SpacingEndOfLine and 2
Lef58CutSpacingTable (V3, V4); 34 nets, VDD and VSS among them.

The third pass left more than the second: the stage keeps what its last pass leaves, not the
best pass. This is a weakness of the stage, listed here; the stage was not changed in this
record.

On its extracted wires: -120.8 ps at SS (TNS -0.67 ns), hold -3.6 ps (SS) and -3.9 ps (FF);
``core_clk`` spread 79.9 ps at SS with its 513 port registers within 22.5 ps, ``reg_clk`` within
14.2 ps (flow figures).

Finish and sign-off
-------------------

``make final-top`` (fill, GDS with the tiles' GDS, extraction, final reports) then ran in about
eight minutes. Its final report: func setup -120.8 ps at SS on 40 endpoints (TNS -0.78 ns),
hold -8.3 ps (SS) and -3.9 ps on 6 endpoints (FF); in shift mode the hold between the two scan
trees reads +25.4 ps from ``scan_clk`` to ``scan_reg_clk`` and -3.9 ps the other way
(``control_lane_stop[1]`` into lane 1's stop request) at FF (flow figures). The layout is drawn
in ``pictures/dedup_top_r39_final.png`` (``flow/lib/image.tcl``: placement density).

``signoff run signoff/dedup_top.toml -j 6 --record --out build/signoff/dedup_top``, the top's
first full sign-off of the current RTL and grid (53 min):

``SIGNOFF FAIL dedup_top (not signed off): 22 passed; failed: ir, record; open: routing, drc,
lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults``

* ir and record failed only because their pending rows had nothing under them: the IR check
  passed (static drop 0.861% on VDD, 6.02 mV, and 1.157% on VSS, 8.1 mV, against 2.0%, worst at
  the record queue's clock buffer ``clkbuf_4_13_0_u_md_rec.output_clk``), and ``--record``
  wrote the top's 15 figures to ``runs/signoff.csv``. Both rows are taken out.
* slack: setup -120.8 ps at SS on 40 of 22,454 endpoints (TNS -0.779 ns), worst the result hop
  from ``result_launch_valid[15]_reg`` into lane 3's ``result_pba[0]_reg``, then slice 3's
  ``slot_valid[0]_reg`` into ``probe_seq[7]_reg`` (-104.0 ps), ``probe_fp[241]_reg``
  (-65.2 ps), ``probe_fp[238]_reg`` (-59.1 ps) and the input ``md_ins_valid`` into the first
  insert slot's clock gate (-50.2 ps); hold -8.3 ps at SS and -5.6 ps at TT
  (``md_rec_ready`` into ``u_md_rec.output_valid_reg``), -3.9 ps at FF on 6 endpoints
  (``control_lane_stop[1]_reg`` into ``u_lane1.stop_request_reg``), the same in shift mode;
  shift-mode output hold -1.1 ps at FF on 3 of 183 outputs (``s_axil_rdata[2]``).
* electrical: 130 pins over the 320 ps slew limit at SS, 52 at TT, 25 at FF, worst
  ``_51458_/B1`` and ``_50791_/B1`` at 632.8 ps, both loads of the placement buffer
  ``place7616`` (BUFx10) on ``net7615``.
* clocks: clock slew 61.7 ps at TT against 60 ps on 5 of 9,886 clock pins
  (``s_axil_rdata[24]_reg/CLK``); port skew passes.
* routing: the 43 violations of the ECO stage's report, with the same counts by rule and layer,
  9 shorts among them; 0 of 48,586 signal nets open. All but one lie at x 297.5 to 299.9 um,
  y 163.1 to 185.0 um; the other at x 423.7 um, y 179.6 um. 21 of the 43 name VDD or VSS.
* drc: 258 rules run; 4 fail, all at those violations: M4.S.1 (10), M6.S.1 (4), M5.AUX.3 (2)
  and V4.S.1-2-3 (1).
* lvs: 6 shorts, the router's shorts (VSS to ``net17330`` and ``net17349``, ``_20647_`` to
  ``_20651_``, ``_20996_`` to ``net8802``, ``net6877`` to ``net7075``, ``_09523_`` to
  ``_09530_``, ``net7627`` and ``net9066``, and one more); 0 of 48,588 nets open.
* passed, among the 22: equiv, gatesim (24 items), bench (16), coverage, mutants, crossings,
  structure, grid, parasitics, corners, exceptions, sdc, power (79.5 mW at the workload, each
  tile counted with the 16.21 mW of its own run; the record macros' power is an estimate from
  their typical-only views) and macros.

``signoff/pending`` now lists slack, electrical, clocks, drc, routing and lvs of ``dedup_top``
with these figures, in place of the rows that said "not run" or gave earlier runs' figures.
``signoff run signoff/dedup_top.toml -j 6 --out build/signoff/dedup_top`` was then run again with
those rows, without ``--record`` (41 min):

``SIGNOFF OPEN dedup_top (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks,
electrical; not applicable: frozen, antenna, rebuilt, faults``

with the same figures as the first run, the record check passing against the figures that the
first run wrote.

The project's own checks
------------------------

``make final-checks`` on the A0 levels' sign-off netlists and parasitics: the floorplan checks of
both levels, scan shift through the eight chains of the tile's and the top's final netlists,
the four-state check and the figures check passed. Its first ``check-flat-timing`` ran while the
second sign-off had emptied ``build/signoff/dedup_top`` and failed on the missing
``report.json``; run again after it, ``check-flat-timing`` failed on its figures:

* func SS: setup -120.8 ps (TNS -6.84 ns; the top alone -120.8 ps), hold -35.7 ps (TNS
  -9.50 ns; the top alone -8.3 ps), worst at ``md_rec_ready`` into ``u_md_rec.output_valid_reg``;
  crossings: ``probe_*`` setup -67.0 ps (slice 3's ``slot_valid[2]`` into tile 3's way 0 clock
  gate), ``desc_*`` hold -30.2 ps (tile 3's ``desc_lba[9]`` into lane 3's reorder entry),
  ``res_*`` hold -31.1 ps (tile 1's ``res_pba[16]`` into ``result_launch_pba[64]_reg``); the
  tiles' input budgets over at ``probe_soon`` (latest 408.0 to 460.5 ps against 320 ps),
  ``probe_*`` on three tiles and ``ins_*`` on three (latest up to 488.9 ps against 300 ps);
* func FF: setup +107.1 ps, hold -14.1 ps (TNS -1.90 ns; the top alone -3.9 ps);
* shift SS and FF: hold -35.7 ps and -14.1 ps, the func mode's figures.

The B0 top
----------

``make OUTLINE=B0 route-top`` from its checkpoint (``ROUTE_FROM_GLOBAL=1``, R38's global route
at -129.0 ps) ran the detailed route to the stage's bound of 17 iterations, 1 h 55 min;
violations after each:

32,229, 10,456, 9,876, 2,270, 1,320, 947, 718, 681, 615, 521, 377, 298, 256, 185, 164, 58,
then 39 at the end (13 of them shorts).

On its extracted wires: -190.8 ps at SS (TNS -10.18 ns), worst ``result_launch_valid[12]_reg``
into lane 0's result clock gate, then into ``u_lane0.result_pba[35]_reg`` (-173.1 ps) and slice
0's ``slot_valid[0]_reg`` into ``probe_fp[0]_reg`` (-163.3 ps); hold +0.4 ps (SS) and -23.5 ps
(FF); ``core_clk`` spread 64.5 ps at SS with its port registers within 34.4 ps (flow figures).

``make OUTLINE=B0 eco-top`` then started on it: slew sizing (358, 229 and 210 drivers in three
rounds), 519 cells added and 1,945 nets to route; route pass 1 stopped twice at a pin without
access point and left 30 nets with violations; pass 2 rerouted 671 nets round them. The stage
was stopped in its second pass, so the B0 top has no ECO-stage database, no finished layout and
no sign-off.

Not run
-------

``make signoff`` on a clean checkout, to its end: its B0 steps would first run the B0 top's ECO
stage (about four hours) and finish. The pin comparison on final layouts, which needs the B0
top's, was not run. No ECO was run on the A0 top's finished layout to clear its router
violations, slew pins or slack.
