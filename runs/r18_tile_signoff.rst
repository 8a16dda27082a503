R18: tile A0 signed off (channel-end straps, probe_soon budget, long-net ECO)
=============================================================================

R15's tile signed off OPEN on one item, the VSS drop of 1.0056% against 1.0% at a branch
buffer of the clock tree at the start of an east-channel row. This record gives the grid change
that removed it, the port budget and ECO rule that closed the last setup path, and the two B0
runs with the same scripts. Every run is the flow's own (``make views-tile``, and for B0
``make OUTLINE=B0 final-tile``) in the project's build folder, from the scan netlist of R13,
which is unchanged. Every flow stage runs at 4 threads: ``flow/lib/setup.tcl`` sets the count,
whatever ``-threads`` the command line gives (the 3 threads asked for B0 and the 7 that R14 and
R16 give for the top's route stages had no effect on them).

Cause of the drop
-----------------

The regular M5 pairs stand every 5.4 um from x = 5.0 um. Rows that end at a way macro's pin edge
end 2.2 um from it, and at three such row ends the pair nearest the edge stands over the halo,
outside the rows: x = 21.14 um (west channel, west end), 75.14 um (east channel, west end) and
91.34 um (east channel, east end, 0.1 um past the row end). Those rows were fed along 4.4 to
5.3 um of M1 and M2 rail from the next pair inside. R15's worst point, ``clkbuf_3_4_0_core_clk``
at (76.19, 116.64) um, stood 0.5 um from the east channel's west row end.

Change
------

* Grid (``flow/dedup_tile/pdn.tcl``): wherever a row ends more than half a pitch from the
  nearest pair inside it, and that end is not the core's edge, one more pair stands 0.1 um
  inside the row end (VSS at x = 22.24, 75.70 and 90.85 um). It is connected to every rail it
  crosses and is no supply pin, so the top lands no stack on it and the tile's LEF pins and the
  sources of its analysis are unchanged.
* ``probe_soon`` budget: the routed top (R16) delivers ``probe_soon`` 184 to 282 ps after the
  tile's mean clock arrival, against the tile's budget of 400 ps. The budget is now 320 ps in
  the tile's SDC, its sign-off port limits and flat timing, which gives the way gates' enables
  80 ps (doc/plan.rst, Tile port budgets).
* ECO stage (``flow/lib/eco.tcl``): after threshold-voltage swaps and sizing, the net with the
  widest spread of pins (20 um or more) on each still-failing path gets a ``BUFx6f`` beside its
  driver, unless the driver is a strong buffer already. The resizer's own buffering stopped with
  a crash in ``GlobalRouter::getPinGridPositions`` on the routed database, since it builds new
  nets on a global route that the session does not hold.

Runs
----

Run 1 had the grid and the budget, and the ECO stage without the new rule. Its sign-off failed
on one endpoint only:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
     fail setup/func/SS: -0.013121 ns (at least 0), probe_valid to u_way1.u_clock_gate.u_icg/ENA;
          1 of 7140 endpoints miss, by 0.01312 ns in all
   PASS  ir     drop/VSS 0.479 % (at most 1), 3.35 mV at clkbuf_port3818 (1.674, 38.34)

The enable of way 1's gate (west channel, x = 36.7 um) came from an ``AO21x2`` in the east
channel (x = 76.6 um), through 73 um of pin spread and 21.2 fF: 67.2 ps in the gate, 36.6 ps in
the wire round the macros and a 139 ps edge at the enable, which also raised the gate's setup
time to 55.6 ps. The run 2 ECO put a ``BUFx6f`` beside the ``AO21x2`` (the only net it
buffered), and the router cleared all 439 changed nets in its first pass.

==============================  ===============  ===============  ========================
Tile A0, SS                     R15 run 2        R18 run 1        R18 run 2 (adopted)
==============================  ===============  ===============  ========================
Global route after repair       +8.7 ps          +4.4 ps          +4.4 ps (same route)
Route stage, extracted          n/r              -49.9 ps         -49.9 ps
ECO stage, extracted            n/r              -13.5 ps         +4.4 ps
Sign-off setup                  +8.5 ps          -13.1 ps         +5.6 ps
Sign-off hold (FF)              +6.4 ps          +6.0 ps          +6.9 ps
IR drop VDD                     0.658%           0.612%           0.612%
IR drop VSS                     1.0056%          0.479%           0.478%
Port skew (SS), clock slew      30.2 ps, 51.7    n/r              27.0 ps, 39.5 ps (TT)
Power (TT workload)             16.23 mW         16.21 mW         16.21 mW
Verdict                         FAIL (ir)        FAIL (slack)     SIGNOFF PASS, 28 checks
==============================  ===============  ===============  ========================

Run 2 was signed off with ``--record`` (``runs/signoff.csv``). The global route and the route
stage are one database for both runs. From global route to the extraction the route stage lost
54 ps, on paths from ``read_tag`` to the result registers (-49.9 ps through a 40.3 fF net and a
38.9 fF net with a 256 ps edge at ``res_pba[7]_reg/D``) and on the way gates' enables; the ECO's
slew sizing, swaps and hold buffers (211 cells) repaired the first class. The tile's mean clock arrival at SS is now 357.1 ps
(R15: 384.1 ps); the top of R19 was balanced to R15's views.

B0 with the same scripts
------------------------

The B0 tile was built twice from floorplan with these scripts. Both times the route stage
stopped at its overflow check:

.. code-block:: text

   ERROR: global routing left 60 congested edges, see build/b0/dedup_tile/reports/route/congestion.rpt
   violation type: Horizontal congestion
       srcs: net:net3637
       comment: capacity:0 usage:1 overflow:1
       bbox = (54.7200, 107.7300) - (55.2900, 108.3000) on Layer -

58 of the 60 edges are one net, the enable of a queue entry's clock gate: a repair buffer in the
east channel (``wire3640`` at 79.5, 86.4 um) drives the gate's copies in both channels (x = 28.9
and 79.4 um), and the global route ran it straight across the middle macro pair at y = 108 um,
where no horizontal track exists, rather than through B0's sixteen rows above the macros. A
second run rerouted the nets of the overflowing edges once more, alone, after the last full
route; it left the same 60 edges and is not in the flow (an offline trial had cleared them, but
that session held no other net's usage). B0's setup after repair on the global route was
-57.9 ps at ``u_way3.u_clock_gate.u_icg/ENA``, and its tree spread 102.6 ps (A0: 43.7 ps).
B0's layout is still R13's; its fix is open (the pending rows name it).

A third B0 run (trial, in a scratch worktree, 5 threads) let the detailed route start despite
the 60 edges. The router left no violation, so the one net found its way round the macros in
detail, but on the extracted wires that gate's enable read -92.6 ps at SS
(``u_insert.distance0[4]_reg`` to ``u_queue.gen_entry[1].u_gate.u_icg``), followed by the
queue's head pointer into way 2's and way 3's write pins (-81.1 and -75.6 ps); hold was +2.8 ps
at FF and the tree's spread 104.6 ps. The flow keeps its overflow check: the net that overflows
is also B0's worst path, and its driver's place, not the router, is the cause.
