R36: a strap pair of each record macro's own in the top's grid; both tops to global route, A0's detailed route stopped
======================================================================================================================

Commits 31917d6 and the commit that adds this record, the project's build folder (``build/``
under /var/cache), runs at fixed thread counts: the A0 top's route stage at 14 router threads
(10 up to R35), every other stage at 4.

Grid at the record macros
-------------------------

R32 left M6 spacing violations and shorts where signal wires reach the pins of the mirrored
(low) record macros: at the landings of the band's M5-to-M8 stacks 2.7 um inside their east pin
edges. R34 took out every stack within 3.5 um of a macro's edges and failed IR (4.36% VDD,
5.96% VSS), since the macros were then fed along 0.12 um M5 straps from beyond their rows.

``flow/dedup_top/pdn.tcl`` (31917d6) now gives each record macro an M5 pair of its own (macro grids
``records_west_pins`` and ``records_east_pins``), centred 2.4 um inside the macro's outer edge and
6.0 um from its pin edge, joined to the macro's M4 bars and to the M8 straps that cross it. The
band's pairs stop at the macro (a macro grid with straps of its own takes the core grid's straps
on that layer off the instance), and every other stack within the macro or 1 um round it, over
its rows and 2.7 um beyond, is taken out: 212 vias and landings, with 160 of the macros' own
pairs kept (both outlines). In A0 each macro has two VSS and three VDD stacks; in B0 three VSS and
two VDD. No landing stands over a record macro within 6 um of its pin edge; the band's stacks in
the pin channels, 2.5 um and more from the edges, stay as they were in R32.

``pictures/dedup_top_r36_record_macro_grid.png`` shows lane 1's two record macros (x = 168 to
206 um, y = 164 to 204 um) on the A0 grid-stage database, M4 to M7 only: each macro's own pair
near its outer edge with its stacks, the band's pairs in the pin channel between the macros with
theirs, and the band's pairs ending above and below the macros' rows.

Grid-stage estimate (uncommitted comparison, not sign-off: only the record macros and tiles draw
current, lumped at one node each, the M9 pins held ideal, sign-off's layer resistances): the worst
node of each record macro reads 1.2 to 1.4 times that of the 1 um grid (VDD 101 to 104 mV against
85 to 91 mV, VSS 146 to 153 mV against 102 to 111 mV), and a tenth of R34's grid's 3.5 um
clearance (466 to 1,072 mV). The lumped node makes the absolute figures meaningless; only the
ratios are read. Sign-off's IR check on a routed top is the measure, and has not run.

The tile's IR sources (``signoff/dedup_tile.toml``, ``[power]``) were written again by
``make sources-tile`` from the current top grid: 120 landing points had moved by 0.26 um since
they were last written (cdb8b23). B0's were already current. ``signoff run signoff/dedup_tile.toml
-j 4 --record`` on R33's A0 tile layout: SIGNOFF PASS, 28 checks, IR 0.612%, every recorded
figure unchanged (``runs/signoff.csv`` did not change).

Both tops from the grid stage
-----------------------------

``make cts-top`` and ``make OUTLINE=B0 cts-top`` ran side by side (4 threads each, 55 minutes),
then ``make route-top`` (A0, full stage) and ``make OUTLINE=B0 route-top GLOBAL_ONLY=1``. Flow
figures, SS setup and FF hold unless marked:

============================================  ===========================  ===========================
Stage                                         A0                           B0
============================================  ===========================  ===========================
Clock stage after repair                      -14.0 ps (TNS -106 ps),      -29.5 ps (TNS -987 ps),
                                              hold -39.3 ps                hold -32.3 ps
Global route, before repair                   -255.5 ps, TNS -35.5 ns      -193.5 ps, TNS -44.0 ns
After the clock chains are set again          -268.8 ps                    -220.5 ps
After repair pass 1 and full reroute          -96.1 ps, TNS -2.78 ns;      -129.0 ps, TNS -2.42 ns;
                                              hold -7.2 ps (SS), -5.3 ps   hold -5.5 ps (SS), -9.3 ps
                                              (FF)                         (FF)
``core_clk`` at global route (SS)             spread 84.4 ps, port         spread 47.0 ps, port
                                              registers within 21.7 ps     registers within 24.3 ps
R35 after repair, for comparison              -97.6 ps, TNS -3.75 ns       -46.3 ps, TNS -6.08 ns
============================================  ===========================  ===========================

B0's global route is 83 ps worse than R35's on the same scripts but for the grid: its worst path
is slice 0's slot state into ``probe_fp[0]_reg`` (-129.0 ps), whose last net (an AO21x2 driving
47.1 fF, 395 ps edge) the single repair pass left unbuffered, and the slice registers are clocked
141 ps after the probe register. Then come the result hops from ``result_launch_valid[12]_reg``
into lane 0's result registers (-95.9 ps) and gate (-69.5 ps), and the metadata insert inputs into
their slot registers (-43.8 ps). The same classes as R32 to R35.

A0 detailed route
~~~~~~~~~~~~~~~~~

The route stage went on from the global route at 14 router threads. Router violations after each
iteration:

=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration  1       2       3      4      5      6    7    8    9    10   11   12   13   14
=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
A0 (R36)   34,495  11,088  9,927  2,473  1,317  816  637  586  569  444  272  154  120  106
=========  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===

R35's route on the 1 um grid stood at 302 after its 14th iteration. The 15th was at 84 at 90% of
its work when the build machine was replaced, which ended the run: no route-stage database, SPEF
or violation report exists, so where the violations lay and the extracted slack were not read.
The late iterations took about 10 minutes each.

Where the misses could go: a later clock at the capture registers
------------------------------------------------------------------

A scratch analysis (uncommitted, not sign-off) read R34's route-stage database (same RTL, R33's
grid) with its SPEF and the func SDC, and for each of the 265 failing setup endpoints at SS found
the worst setup slack of the paths that the endpoint's register launches, and its hold slack at
SS and FF:

* 202 are port registers (191 of them the metadata insert slots' data registers), which the port
  skew limit ties to the tree's mean arrival; they stand within 21.7 ps of it today, against the
  50 ps limit.
* 5 are clock gate enables (lane 0's result gate, -146.1 ps, and the insert slots' gates) and 3
  are tile input pins.
* 55 are other registers: 33 ``probe_fp`` registers (to -133.3 ps), 2 ``probe_seq``, lane 0's
  result registers (16) and four more. Every one of the 55 launches paths with at least its miss
  plus 10 ps of setup slack (``probe_fp[19]_reg``: -133.3 ps in, +222.5 ps out), so a later
  clock at those registers would close them in the timer; their hold slack (mostly 12 to 23 ps)
  would then need hold buffers on their short input paths.

The probe registers drive the tiles' inputs and sit early in the top's tree (765 ps at SS in B0's
global route, against 907 ps at the slice registers that feed them). Clocking them later belongs
in the clock stage (``flow/dedup_top/clock.tcl``), where the port registers and the tiles' budgets
are already placed; it has not been tried.

Not run
-------

The A0 top's ECO stage, finish and sign-off; the B0 top's detailed route; flat timing, the
shift-mode hold between the two trees, views and the pin comparison on a new top layout.
