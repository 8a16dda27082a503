R38: the ECO stage's route misses, the steps of make signoff, the tops' record
==============================================================================

Commits d85762f and 0ac09a8 and the commit that adds this record, the project's build folder
(``build/`` under /var/cache), built again from empty on a new build machine. Every stage ran
at its fixed thread count: 4, and 14 router threads in the tops' route stages.

The stop in the ECO stage
-------------------------

Two runs of ``make signoff`` on a clean checkout of commit 75ec811, on two build machines
outside this build folder, built the A0 tile and the A0 top through the route stage and stopped
in the A0 top's ECO stage. On both, the third and last route pass left 96 nets with violations
or without pin access, and the stage ended with an error::

    eco: route pass 3 left 96 nets with violations or without pin access
    ERROR: detailed routing left violations on 96 nets, see build/dedup_top/reports/eco/drc.rpt
    stage 7_eco.stamp: failed with exit code 1

So no top was finished and neither top was signed off, and the B0 levels, which ``make signoff``
built after the A0 top, never ran. The router's marker count, the route stage's figures and the
ECO's slack of those runs were not kept.

What changed
------------

* ``flow/lib/eco.tcl`` (d85762f): what the last route pass leaves stays in the layout, on nets
  that keep their wires. The stage writes ``reports/eco/route_misses.rpt`` (the router's markers
  by type and layer and the nets they name; a clean route writes it with no marker), prints an
  ``eco: MISS:`` line, and finishes its database, extraction and reports, so that finish and
  sign-off run on it. Sign-off's routing, DRC and LVS checks then judge the violations. A stop
  for a pin without access point more than eight times, nets left without wires and a report
  that cannot be read still stop the stage.
* ``Makefile`` (d85762f): ``make signoff`` runs its steps one after another, each whatever an
  earlier one gave: ``signoff-tile``, ``signoff-top``, ``signoff-tile-b0``, ``signoff-top-b0``,
  ``final-checks``, ``final-checks-b0``, ``check-pins``. It fails at its end and names the steps
  that failed: a stage that stopped, an own check, or a verdict of FAIL or ERROR (``signoff``
  exits 0 for PASS and OPEN). ``signoff-b0`` is split into its two levels.
* ``flow/lib/eco.tcl`` (0ac09a8): the route passes read each signal pin's box once a session,
  filed in bins of 10 um, where they read every pin's box again for each marker. Measured on
  the A0 tile's route-stage database (121,101 pins): each read of every pin's box kept another
  60 MB (a box read from the database is an object that the session keeps), and the bad-input
  run below, whose first pass left 853 nets, was ended by the kernel at 40 GB when choosing the
  second pass's nets. On 25 markers with the 15 um window the binned choice gives the same 13,108
  nets as before, in 1.6 s against 22.4 s.
* ``runs/signoff.csv``: the rows of ``dedup_top``, written by R09's sign-off of RTL and scripts
  long replaced, are taken out, and ``signoff/pending`` lists ``dedup_top:record``. With no row,
  the record check fails and says so: on the A0 tile in a scratch worktree whose copy of the file
  had no tile rows, ``signoff run signoff/dedup_tile.toml --only size,record`` gave
  ``runs/signoff.csv has no row for dedup_tile: run once with --record``.

The ECO stage on a bad input
----------------------------

The A0 tile's route-stage database of this build (no router violation), copied to a scratch
build folder, went through the ECO stage as committed at 0ac09a8 with its route passes starved:
``ECO_ROUTE_PLAN=guides`` (every signal net routed again in the first pass) and
``ECO_DROUTE_END_ITER=1``. The first pass left 853 nets with violations, the second 837, the
third 788; the stage wrote the miss and finished (785 s, 5.3 GB)::

    eco: MISS: route pass 3 of 3 left 1469 violations on 788 nets, which stay in the layout for
    sign-off's routing, drc and lvs checks; see .../reports/eco/route_misses.rpt

``route_misses.rpt`` counts them by type and layer (423 Lef58EolKeepOut on M2, 244 metal
spacings on M3, 232 rechecks and the rest). The scratch database was finished with
``flow/dedup_tile/finish.tcl`` and ``signoff run signoff/dedup_tile.toml --only routing`` in a
scratch worktree on it: FAIL, 16 rules failing with 1,235 violations (423 Lef58EolKeepOut on M2
as in the stage's report) and 212 shorts; no net open. Its extracted slack there was +10.5 ps
at SS, +4.8 ps hold at FF (flow figures of a layout with shorts).

``make signoff SIGNOFF_STEPS="no-such-a no-such-b"`` ran both steps after the first failed and
ended with ``signoff: these steps failed: no-such-a no-such-b`` and exit status 2.

The levels built again
----------------------

``make views-tile`` and ``make OUTLINE=B0 final-tile views-tile-b0`` side by side, 4 threads
each, then the tops' route stages (``make route-top``, ``make OUTLINE=B0 route-top``):

* A0 tile: repeats R33 and R37 exactly (route stage with no router violation, final +5.6 ps
  setup at SS, hold +22.9 ps SS and +6.9 ps FF; ``route_misses.rpt`` with no marker). ``signoff
  run signoff/dedup_tile.toml -j 4``: SIGNOFF PASS, 29 checks, the record within its tolerance.
* B0 tile: this build gives R35's figures, not R37's: -58.6 ps at SS on 14 endpoints
  (TNS -0.29 ns), hold +23.5 ps (SS) and +7.1 ps (FF). ``signoff run
  signoff/dedup_tile_b0.toml -j 4`` (not recorded): SIGNOFF OPEN, 28 passed, slack and
  electrical open, 16.65 mW, the record check passing against R37's figures.
* A0 top: clock stage -14.0 ps (TNS -0.11 ns), hold -39.3 ps at FF after repair, shift-mode
  hold +9.9 ps (SS) and +5.1 ps (FF) after its repair; global route after the repair pass and
  full reroute -91.3 ps (TNS -2.70 ns), hold -5.2 ps (SS) and -3.8 ps (FF), ``core_clk`` spread
  81.5 ps at SS with its port registers within 22.0 ps: R37's no-skew figures exactly. Its
  detailed route (14 threads) ran to the stage's bound of 17 iterations; violations after each:

  34,312, 11,698, 10,442, 2,674, 1,654, 1,208, 1,005, 852, 755, 663, 490, 338, 273, 247, 206,
  109, 84, then 168 at the end.

  The route stage left 168 violations (73 shorts, 47 Lef58EolKeepOut, 23 metal spacings and
  the rest), 119 of them on M6, where 64 of the 73 shorts lie. On the extracted wires: -180.0 ps
  at SS (TNS -6.07 ns), worst on the result hop from ``result_launch_valid[15]_reg`` into lane
  3's ``result_pba[0]_reg``, then slice 1's ``slot_valid[3]_reg`` into ``probe_fp[122]_reg``
  (-115.9 ps); hold -23.3 ps at SS and -14.9 ps at FF, worst ``control_lane_stop[1]_reg`` into
  lane 1's ``stop_request_reg``, then ``counter_select[19]_reg`` into lane 2's counter read
  select (-9.4 ps); ``core_clk`` spread 79.2 ps at SS with its port registers within 19.0 ps.
  The stage ended at 05:34, 3 h after the clock stage; its database is the A0 top's
  ``7_route.odb`` in the build folder, drawn in ``pictures/dedup_top_r38_route_stage.png``
  (``flow/lib/image.tcl``: placement density, the four tiles along the south edge and the band
  above them, as in R33 to R37).
* B0 top on this B0 tile's views: clock stage -29.5 ps (TNS -0.99 ns), hold -32.3 ps at FF
  after repair; shift-mode hold +10.4 ps (SS) and +5.1 ps (FF) after its repair. Global route
  before repair -193.5 ps (TNS -44.0 ns), after the clock chains are set again -220.5 ps, after
  the repair pass and full reroute -129.0 ps (TNS -2.42 ns), hold -5.5 ps (SS) and -9.3 ps (FF),
  ``core_clk`` spread 47.0 ps at SS with its port registers within 24.3 ps. Every one of these
  is R36's B0 figure, which was on R35's B0 tile. The checkpoint is the B0 top's
  ``7_1_grt.odb`` in the build folder. Its detailed route was stopped after its 7th iteration
  (violations 32,229, 10,456, 9,876, 2,270, 1,320, 947, 718), so that the A0 top's could end
  within this record.

All slack figures above are flow figures except the sign-off runs named.

Not run
-------

``make eco-top``, started after the route stage, first ran the A0 tile's ECO stage again, since
``flow/lib/eco.tcl`` had changed (0ac09a8) after the tile's own run; it was stopped there, and
``make views-tile`` then ran that stage to its end: its database came out byte for byte as
before (its SPEF, which carries its date in its header, is read by no later stage), so every later stage of the tile, and the top's
stages that read the tile's views, stayed up to date. The top's ECO stage takes about three
hours and was not started. So the ECO stage, finish and sign-off of either top, and ``make
signoff`` from end to end, have not run in the project's build folder, and the ECO stage's new
path has run on the tile only, on the bad input above. The B0 top has not been routed in detail.
