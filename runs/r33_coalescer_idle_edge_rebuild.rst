R33: the coalescer's idle-edge take, the shift SDC's port skew, and both levels built again
===========================================================================================

Two repairs change what is laid out. The coalescer took a block one edge late when it reached
the head in the cycle in which the open extent's idle time expired (design review D5). The idle
close now acts alone only in a cycle without a block at the head, and a block in that cycle finds
the expired extent not contiguous (01a4bfb). The top's shift SDC now gives the ``reg_clk`` port a
scan clock of its own (``scan_reg_clk``), with 50 ps setup and 28 ps hold uncertainty between the
two trees, as the func SDC has. The grid stage also takes out the supply stacks within 3.5 um of a
record macro's edge instead of 1 um (8f53c4c), since R32's M6 violations lay 2.7 um inside the
low macros' pin edges.

No routed database existed when the change was made (the build folder was empty), so the change
is laid out by a new run of both levels, not as an ECO. No ECO patch or metal change was written.

Function
--------

==============================  ========================================  ====================================
Check, top configuration        Previous coalescer (e7e535a with          This coalescer (01a4bfb)
                                the new testbench)
==============================  ========================================  ====================================
``bench`` (``--only bench``)    FAIL, ``extent,idle_edge``, 21 errors     PASS, 16 of 16
``mutants``                     n/r                                       PASS, 29 of 30 and 20 of 20
``coverage``                    n/r                                       PASS, lines 100%, branches 99.6%
==============================  ========================================  ====================================

The first miss on the previous coalescer::

  idle_edge case 1, IDLE_LIMIT 16, lane 0: records extent {X, P, 1}, extent {X+1, P+1, 2},
  expected extent {X, P, 1}, extent {X+1, P+1, 1}, extent {X+2, P+2, 1}
  idle_edge case 1 without c, IDLE_LIMIT 16, lane 0: b's record extent {X+1, P+1, 1} set
  md_rec_valid at L_b + 39, expected L_b + IDLE_LIMIT + 22 = L_b + 38

The test runs in the bench's ``extent`` entry, since sign-off allows 12 bench runs; that entry's
random stream changed with its name. The surviving mutant is the insert router's reset register,
as before. Synthesis gives 33,048 cells for the top (32,814 with the previous coalescer, same
scripts and tools); the tile is unchanged at 18,055 (18,051 without its four macros).

Tiles
-----

The machine's build folder was empty, so both tiles were built again from the committed scripts
(``make views-tile``; ``make OUTLINE=B0 final-tile views-tile-b0``, 4 threads).

* A0 repeats R18 exactly: route stage -49.9 ps extracted, final +5.6 ps setup at SS, +22.9 ps
  (SS) and +6.9 ps (FF) hold. ``signoff run signoff/dedup_tile.toml`` on it gave SIGNOFF PASS
  (29 checks passed, the bench with the mended coalescer among them; the record check within 2%
  of R18's row).
* B0 does not repeat R25, whose build was made at fa9ff5a: its route stage read -46.5 ps extracted
  (TNS -417 ps, hold +5.0 ps at FF, no router violation) against R25's -62.4 ps. Its ECO stage was
  still in its third route pass when the session's runs were stopped, so no B0 tile views exist
  and the B0 top was not started.

Top A0
------

``make route-top GLOBAL_ONLY=1`` on the rebuilt A0 tile's views. Flow figures, setup at SS and
hold at FF:

==========================================  ============================  ============================
Stage                                       R31/R32 (previous RTL)        R33
==========================================  ============================  ============================
Clock stage after repair                    -24.1 ps, TNS -190 ps         -16.4 ps, TNS -268 ps
``core_clk`` spread (placement wires, SS)   n/r                           37.8 ps
Shift hold before and after its repair      n/r                           -62.3 ps -> +5.6 ps (FF)
Global route before repair                  -148.4 ps                     -193.6 ps, TNS -37,151 ps
After repair pass 1 and full reroute        -67.8 ps, TNS -1,398 ps       -55.2 ps, TNS -1,800 ps
Hold after pass 1 (SS / FF)                 n/r / -8.1 ps                 -2.0 ps / -8.6 ps
==========================================  ============================  ============================

The worst path after repair runs from slice 0's slot state (``u_slice0.slot_valid[1]_reg``) into
the probe register (``probe_fp[39]_reg``, -55.2 ps), then ``probe_fp[19]`` and ``probe_fp[2]``
(-46.1, -42.4 ps) and the metadata insert slot's clock gate enable (-41.6 ps), the class of R32.
Layout: ``pictures/dedup_top_r33_global_route.png`` (global-route database, routing
congestion); the band between the tiles' tops and the north edge is the crowded part, as before.

Not run
-------

The detailed route, ECO stage and final of either top, the B0 tile's ECO stage to its end, the B0
top, sign-off of either top, flat timing, the scan shift simulation and four-state check on the
new top netlists, the top IR analysis of the grid with the wider stack removal, the shift-mode
hold of the cross-tree paths on extracted wires, views and the pin comparison. These wait for the
next run of the route stage from this global route (``make route-top ROUTE_FROM_GLOBAL=1``).
