R15: tile delay buffers, repair margins and the way gates' clock
=================================================================

The A0 tile of R13 signed off OPEN on two items: setup -14.6 ps into the result registers and
IR 1.20% on VSS against 1.0%. This record gives three changes to the tile's clock and route
stages and the four runs that judged them. Every run started from R13's placement (same netlist
and floorplan) in a scratch build folder, at 4 threads. The tile's sign-off ran there too, so
its lock check read N/A.

Delay buffers
-------------

The tree builder balances the gated branches against the free ones with chains of its root
buffer (50 ``BUFx12f`` in A0) and stacks each chain in one column beside its branch point. In
R13's layout 22 of them stood in 7 um of the east channel's west edge, around
``clkbuf_3_6_0_core_clk`` at (76.2, 114) um, where sign-off read the worst drop. The delay
buffers take the root buffer's cell, so a smaller root cell (``BUFx6f``) made smaller delay
buffers but doubled the tree's spread.

We compared placements at the clock stage with a flow estimate of our own (OpenROAD's
analyze_power_grid fed along the M5 straps, default activity, TT), which reads about 80% of
sign-off's drop:

================================================  ========  ========  =======  =========
Clock stage, A0                                   VSS (mV)  VDD (mV)  Spread   Setup SS
================================================  ========  ========  =======  =========
R13                                               7.39      7.04      49.6 ps  -6.6 ps
Root buffer ``BUFx6f``                            n/r       n/r       109.6    -19.1
Delay buffers spread in name order                n/r       n/r       89.7     -15.7
Chains walked, nearest free spot (adopted)        5.72      4.22      57.4     -14.6
The same, with twice the search area              4.59      4.22      76.9     -25.7
================================================  ========  ========  =======  =========

The adopted step walks each chain from its first buffer and moves every buffer to the nearest
free spot clear of the macros where no other delay buffer stands within one strap pitch (5.4 um)
across the straps or 2.7 um along them (``flow/dedup_tile/clock.tcl``).

Repair margins and the way gates
--------------------------------

From global route to extracted wires R13 lost 29 ps of setup (-16.1 to -45.1 ps), so the tile's
route stage now repairs setup to 30 ps and slew with 20% of margin. With the delay buffers spread
and the margins (run 1) the tile signed off with one failing endpoint:

.. code-block:: text

   setup/func/SS  -0.012741 ns, probe_soon to u_way0.u_clock_gate.u_icg/ENA; 1 of 7145 endpoints miss
   drop/VSS       0.97843 % (at most 1), 6.85 mV at clkbuf_3_4_0_core_clk (76.194, 116.64)

The way macro's gate is clocked early because its macro needs its clock before the registers.
The route stage already clocked a macro later when its write paths missed and its read paths
had slack, with buffers between the gate and the macro. It now puts those buffers ahead of the
gate, so the gate's enable gains with the write paths, and counts the enable with them
(``flow/dedup_tile/balance.tcl``). On way 0 one buffer moved the gate's enable from -40.6 to
+24.2 ps and the write paths from -67.3 to -10.0 ps before repair (run 2).

=============================  ============  =============  =================
A0 tile                        R13           Run 1          Run 2 (adopted)
=============================  ============  =============  =================
Global route after repair, SS  -16.1 ps      -17.1 ps       +8.7 ps
Extracted, before the ECO      -45.1 ps      -54.5 ps       -8.2 ps
Sign-off setup, SS             -14.6 ps      -12.7 ps       +8.5 ps
Sign-off hold, FF              +6.1 ps       +6.4 ps        +6.4 ps
IR drop VSS, VDD               1.20%, 1.09%  0.98%, 0.63%   1.0056%, 0.66%
Verdict                        OPEN          FAIL (ir row)  FAIL (ir, record)
=============================  ============  =============  =================

The layout of run 2 is ``pictures/dedup_tile_r15_final.png``. In run 2 every check passes but
the VSS drop, 0.04 mV over the limit at the same branch buffer,
and the record check, whose recorded figures were R13's (now updated). That buffer stands 0.5 um
from the start of a row in the east channel. The channel's first strap pair stands over the
macro's halo, so the row is fed only from the pair 5.4 um further east. A third run moved the
tree's branch buffers one strap pitch into the channel (5 buffers, estimate 4.48 mV), but its
ECO route kept one M2 spacing at way 1's edge (``net2108``) through all three passes and the
stage failed, so that step is not in the flow. A strap pair inside each channel's first rows,
in the grid script, is the fix for the next run.

B0
--

The same scripts on B0 stop at the end of the route stage's global route: one or two edges over
by one track (capacity 1 or 14) at a macro's north edge, in three runs, with the margins, with
the slew margin alone and with neither. The B0 tile therefore keeps no margin in the scripts and
its layout is still R13's. Its worst path starts at ``probe_soon`` like A0's. Flat timing over
the routed top (R16) shows that the top delivers ``probe_soon`` at 184 to 282 ps against the
tile's input budget of 400 ps, so that budget is the next to derive again.

Not run
-------

Sign-off of run 2 with ``--record`` (the recorded figures in ``signoff.csv`` were copied from its
report), and the tile's views from run 2, which the third run overwrote in the scratch folder.
