R19: the revised top (R17 netlist) routed with repair margins
===============================================================

R17 registered the band's long crossings in the RTL; this record lays the revised top out with
the flow's scripts and signs it off. Changes to the top's flow since R14:

* The route stage repairs setup to 30 ps and slew with 20% of margin on the global route
  (``flow/dedup_top/setup.tcl``), for the step to extracted wires that R14 showed (-110.4 to
  -158.4 ps, and 855 slew pins at sign-off where the global route passed all but 345).
* Flow stages ran at 4 threads whatever the command line said (``flow/lib/setup.tcl``). The
  route stage now runs at 10 (``FLOW_THREADS``); its detailed route was stopped after two
  iterations at 4 threads and started again from its own global route (``ROUTE_FROM_GLOBAL=1``)
  at 10, where the first iteration took 8 min 2 s against 17 min 56 s.
* The ECO stage of the top repairs setup by threshold-voltage swaps alone (``ECO_MOVES=swaps``,
  10 threads), so that it moves no pin and routes nothing new.

Placement, the clock stage and the global route used the tile views of R15's run 2 (mean clock
arrival 384.1 ps at SS); the ECO, final and sign-off stages read R18's views (357.1 ps), which
the signed-off tile gives.

Clock stage and global route
----------------------------

===============================================  ============================  ============================
Top A0, SS (flow figures)                        R14 (R11 netlist)             R19 (R17 netlist)
===============================================  ============================  ============================
Clock stage, before repair                       -197.0 ps, TNS -28,070 ps     -150.6 ps, TNS -2,487 ps
Clock stage, after repair                        -57.9 ps, TNS -335 ps         -55.3 ps, TNS -258 ps
Clock stage, hold SS / FF                        n/r                           -11.7 / -19.6 ps
``core_clk`` mean, spread (global route)         819.8 ps, 64.0 ps             844.0 ps, 105.5 ps
Port registers from the mean (global route)      18.8 ps                       9.2 ps
Global route, before repair                      -315.7 ps, TNS -260,792 ps    -254.6 ps, TNS -30,905 ps
Global route, after repair                       -110.4 ps, TNS -33,860 ps     -117.4 ps, TNS -3,181 ps
Global route after repair, hold FF               -19.3 ps                      -12.3 ps, TNS -376 ps
Repair on the global route                       345 slew nets                 561 slew nets (944 buffers),
                                                                               1,020 setup endpoints
                                                                               (1,371 cells resized),
                                                                               239 hold buffers
===============================================  ============================  ============================

The failing sum at global route fell to a tenth, while the worst path stayed. At the clock stage
the worst paths all start at the metadata port: ``md_ins_valid`` into the slot clock gates of
``u_md_ins`` (-55.3 ps), ``md_rec_ready`` into ``u_md_rec.u_output_gate`` (-26.2 ps) and into
the record arbiter's ``reserved`` registers (-15.7 ps). The slot gate's clock arrives 197 ps
before the port's reference register (677.8 against 874.9 ps), which leaves the enable 69 ps of
the 350 ps after the input budget; its logic takes 124 ps.

Detailed route
--------------

The detailed route started again from the stage's global route at 10 threads and was stopped
at the session's close after 22 iterations, with 95 violations; it is to be started again from
the same checkpoint (``7_1_grt.odb``, kept in the build folder). Violations after each iteration:

.. code-block:: text

   34,862  11,088  10,314  2,438  1,172  910  718  532  446  373  264  236  174  135  84  79  79
   809  154  146  105  95

The first iteration took 8 minutes (17 min 56 s at 4 threads) and the later ones about 2 to 5,
but after the jump to 809 each took about 20 minutes, most of it with one thread busy on the
last regions. R13's route of the old netlist needed 21 iterations to reach 63. Eight of the 30
allowed iterations (``DROUTE_END_ITER``) were left. No extracted figure, ECO or sign-off of this
layout exists yet, so the top's sign-off figures remain R16's (R11 netlist, R14 route-stage
database).

The detailed route was started once more from the same checkpoint at 10 threads, with the same
scripts, and followed the same counts; its last iterations went on to 30, 27, 27, 15 and 15
violations. It was stopped by mistake after the thirtieth iteration and before it wrote its
database, so no routed R17 top exists, and the top's next route will be a new one on R18's tile
views (R22).
