R26: the top's receivers fenced over their tiles (trial, not used), and the ECO stage on R24
============================================================================================

R24 found the top's worst class in placement: each lane's result select, and each slice's probe
select, stood near the middle of the die where the four tiles' inputs meet, so that a hop from
one end ran to the middle and back (-228.4 ps at SS, extracted). This record gives the trial
that placed them beside their receiving registers, judged at global route, and the ECO stage
run on R24's routed database. Figures are the flow's own, at SS for setup and FF for hold.

Receivers fenced over their tiles
---------------------------------

The plan puts every receiving register of the crossbars above its tile (plan, Probe crossbar,
Result crossbar, Insert router). The trial fenced, for global placement only, each column's
receivers into the band's lowest rows over its tile, just above the launch registers' rows:
the slots, probe and insert hop registers of slice n, the result registers and result clock gate
of lane n, and, in the second trial, lane n's record read data registers, each with every cell
whose loads all lie among them (``flow/dedup_top/columns.tcl``, ``COLUMN_FENCES=1`` in
``flow/dedup_top/place.tcl``). Trial 1 fenced 507 registers and 653 to 658 cells a column,
247 um2, into 109 x 5.4 um; trial 2 fenced 635 registers and 805 to 810 cells, 307 um2, into
109 x 6.5 um. The worst path cells of R24 landed in their columns (lane 3's result select
``_48745_`` at x = 391.7 um, over tile 3, where R24 had it at 232.7 um).

Trial 2 is the committed script of 99ed592 with ``COLUMN_FENCES=1``; trial 1 the same without
the read data registers. Both trials ran from R24's power grid database in scratch worktrees and
build folders (``BUILD_DIR``): place, clock stage and the route stage with ``GLOBAL_ONLY=1``, one
repair pass and a full reroute as the route stage runs, at 4 threads:

==========================================  =========================  ==================  ==================
Top A0 (flow figures)                       R24                        Trial 1             Trial 2
==========================================  =========================  ==================  ==================
Placement, before timing repair             -45.9 ps, 17 endpoints     -60.4 ps, 90        -46.2 ps, 95
Clock stage after repair                    -52.0 ps, TNS -181 ps      -53.2 ps, -195 ps   -32.2 ps, -276 ps
Global route before repair                  -320.3 ps, TNS -23,976     -867.5 ps,          -828.2 ps,
                                                                       TNS -126,752        TNS -97,123
Slew pins before repair                     583                        1,232               1,140
Setup repair on the first global route      -62.4 ps                   -63.1 ps            -108.9 ps
After repair pass 1 and full reroute        -96.6 ps, TNS -1,777       -331.1 ps,          -312.5 ps,
                                                                       TNS -12,403         TNS -18,908
Hold after pass 1, FF                       -15.0 ps                   -8.0 ps             -8.1 ps
==========================================  =========================  ==================  ==================

The fences are not used. With every receiver over its own tile, each hop runs the full
distance between its two tiles (up to 372 um), and three causes show in the worst paths:

* The launch registers are clocked late against their receivers: ``result_launch_valid[12]_reg``
  (over tile 3) at 894.4 ps and lane 0's ``result_pba[13]_reg`` at 758.0 ps, 136 ps against the
  hop (R24 had 121.5 ps on its worst hop).
* Repair buffered the buses on the first global route, and the full reroute after repair took
  them round the band's congestion: one ``BUFx16f`` drove 66.5 fF with 288.8 ps in its wire,
  another 55.6 fF with 419.0 ps (a descriptor hop from lane 0 into slice 3's slot).
* Lane 0's record read data registers (trial 1, not fenced) were clocked at 954.9 ps with a
  136.7 ps edge, and their hop to the east end read -331.1 ps.

The next steps for this class are the launch registers' clock (a hop wants its launch register
clocked no later than its receiver) and a reroute after repair that keeps the routes that repair
timed; the fences can be tried again on top of those.

The ECO stage on R24
--------------------

The top's ECO stage had not run on R24. It was run on a copy of R24's route-stage database and
parasitics in a scratch worktree and build folder with the stage's settings (``ECO_MOVES=swaps``,
route passes of at most 20 iterations), at 8 threads where the stage asks for 10, beside the B0
tile's ECO stage, with the scripts of commit fa9ff5a.

Threshold-voltage swaps on the extracted wires (376 cells, 369 of them swaps and 6 sized up,
no pin moved) took the flow's setup figure at SS from -228.4 ps (TNS -9.72 ns) to -70.6 ps on
15 endpoints, the worst a metadata insert slot's clock gate enable
(``u_md_ins.g_slot[0].u_gate.u_icg/ENA``); this is the resizer's own figure, before any route,
not an extraction.

The route passes then met the stops for pins without access point that the tile had met, on
scan enable pins of the band's registers, each in a new session: pass 1 stopped three times
(``u_md_rec.g_slot[1].data_q[103]_reg/SE``, ``u_slice0.g_slot[1].fp_q[23]_reg/SE``,
``u_slice1.g_slot[0].fp_q[37]_reg/SE``) and then ended its 18 iterations at 18 violations
(from 294); pass 2 rerouted 2,060 nets round them, stopped once more
(``read_data[90]_reg/SE``) and ended at 10 violations (from 10,692); pass 3 rerouted 8,508 nets
round those and started at 20,029 violations. It was stopped there at the session's close, so no
ECO database of the top exists yet.

Violations after each iteration:

.. code-block:: text

   pass 1  294  72  52  36  36  25  25  24  24  24  24  24  20  20  22  22  18  18
   pass 2  10,692  2,029  1,549  733  441  386  334  236  200  170  101  53  17  15  15  13  13  12  12  10

Each such session was started from inside the one before it, which stayed in memory, and the
fourth nested session (9.5 GB resident) was ended by the kernel for want of memory while the
tile's stage ran beside it; its child went on alone. Since 890d42b the stage's sessions run one
after another from a driver (``flow/lib/eco_sessions.sh``), each after the last has ended. The
window of pass 3 (8,508 nets, for 10 violations) is the next thing to bound at the top.

Not run in this record: the top's final stage, sign-off and flat timing on an ECO database, and
the top's B0 outline.
