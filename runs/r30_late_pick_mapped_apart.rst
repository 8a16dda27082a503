R30: the way macros' late pick synthesized apart (trial, dropped)
=================================================================

R27 found B0's failing paths running from ``probe_soon`` through the insert read's first gates,
which synthesis had merged into the way macros' controls and which the placer put below the
macros beside the insert FIFO. Commit 4a432a0 took the pick between the two prepared accesses
(four enables, the write and the address, 13 bits) out of the arbiter's logic into a module of
its own, ``way_control_select``, kept apart through logic mapping and flattened after it, so that
``probe_soon`` stood three gates from the macro pins. The function did not change:

* An equivalence proof of the arbiter before and after the change (Yosys ``equiv_make``,
  ``equiv_simple -seq 2``, ``equiv_induct``) proved all 188 equivalence cells. A copy with the
  free outcome's clear term replaced by ``probe_valid`` left 132 unproven, as it must.
* ``make test-function`` (bench, coverage, mutants) passed on the changed RTL: 16 of 16 bench
  items, 3 of 3 coverage items, mutants 2 of 2 with the known survivor (the insert router's reset
  register, R04).
* The top's synthesized netlist stayed byte-identical (MD5 8ab60555).

ABC then mapped the whole tile anew (18,256 cells against 18,055), and both revisions were laid
out again from synthesis with the committed flow (``make final-tile views-tile`` and
``make OUTLINE=B0 final-tile views-tile-b0``, 4 threads each, side by side). Flow figures, SS:

================================  =====================  =====================  =====================  =====================
Stage                             A0, R18                A0, trial              B0, R25                B0, trial
================================  =====================  =====================  =====================  =====================
Clock stage after repair          +0.1 ps                +1.7 ps                -44.6 ps               -66.9 ps
Global route before repair        -218.7 ps              -170.2 ps              -191.1 ps              -273.6 ps
After repair pass 1, reroute      -53.5 ps               -18.6 ps               -115.9 ps              -91.9 ps
After repair pass 2, reroute      +4.4 ps                -14.9 ps               -46.5 ps, TNS -248     -87.2 ps, TNS -14,094
Extracted route stage             -49.9 ps, TNS -507     -110.3 ps, TNS -3,734  -62.4 ps, TNS -524     -117.2 ps, TNS -24,172
================================  =====================  =====================  =====================  =====================

In B0 the worst paths moved from ``probe_soon`` to ``probe_valid``: into the queue's select
registers (``select_tag_equal[2]_reg``, -117.2 ps, and ``select_words[*]_reg``) through the read
bucket's pick and the tag compare, and into the way gates (``u_way2``, -101.4 ps) through the
prepared enables. Those registers are clocked 80 ps before the mean clock arrival that the input
budget counts from (360.1 against 440.4 ps), against 60 ps in R25. In A0 the worst path started at
an internal register (``read_tag[51]_reg``). Neither change follows from the pick itself: a new
mapping of the whole tile moved every path, and R18 and R25 stay the better layouts.

Both runs were stopped in their ECO stage. Commit 28ce1ba takes the change back, the tile build
folders were restored from copies of R18's and R25's, and every tile stamp matches the committed
scripts again. A remedy for B0 must leave the rest of the tile's mapping alone, or be judged
against a new A0 run as well.
