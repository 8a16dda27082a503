R24: the revised top routed on the signed-off tile's views
==========================================================

The top's R17 netlist had been placed and globally routed twice (R19 on R15's tile views, R22 on
R18's) but never routed in detail to the end. This run builds it from its floorplan on R18's
views with the committed scripts (``make route-top``), floorplan to clock stage at 4 threads and
the route stage at 10, and routes it in detail. Figures are the flow's own, at SS for setup and
FF for hold.

Runs
----

The stage's global route and repair ran as ``make route-top`` gives them (one repair pass, full
reroute). Its detailed route was then stopped and started again from the stage's own global
route (``ROUTE_FROM_GLOBAL=1``, ``7_1_grt.odb``), because the route stage now ends the router
after its 17th iteration (``DROUTE_END_ITER=17``, ``flow/physical.mk``) where the stage had
started with 30: R19's 17th iteration began a run of iterations of 20 minutes each. The stage's
stamp was written for the committed command once the stage had ended.

=============================================  ============================  ===========================
Top A0 (flow figures)                          R22 (trial, 2 threads)        R24
=============================================  ============================  ===========================
Clock stage after repair                       -52.0 ps, TNS -181 ps         -55.7 ps
Global route before repair                     -320.3 ps, TNS -23,995 ps     -320.3 ps, TNS -23,976 ps
After repair pass 1 and full reroute           -96.6 ps, TNS -1,777 ps       -96.6 ps, TNS -1,777 ps
Hold after pass 1, FF                          -15.0 ps                      -15.0 ps
Detailed route                                 not run                       18 iterations, 1 h 53 min
Router violations left                         n/r                           32 (18 spacing, 12 short, 2 recheck)
Extracted, setup SS                            n/r                           -228.4 ps, TNS -9,722 ps
Extracted, hold SS / FF                        n/r                           -12.0 ps / -14.2 ps (TNS -385 ps)
``core_clk`` mean, spread (SS, extracted)      n/r                           840.9 ps, 121.8 ps
Port registers from the mean (SS)              n/r                           14.0 ps
=============================================  ============================  ===========================

Violations after each iteration of the detailed route (10 threads):

.. code-block:: text

   34,388  11,194  10,064  1,984  1,015  654  527  416  345  308  174  161  80  67  62  62  30  32

Extracted paths
---------------

The extracted wires lose 132 ps against the global route. The worst paths are the classes that
R22 named, now with the long nets that detailed routing gave them:

* Result hops into the lane registers (-228.4 ps, ``result_launch_pba[170]_reg`` to
  ``u_lane3.result_pba[26]_reg``): a ``BUFx3`` from placement drives 72.9 fF with a 402 ps
  edge, the gate after it takes 328 ps, and a ``BUFx16f`` of the route stage's repair drives
  56.6 fF (214 ps). Lane 3's register is clocked 121.5 ps before the launch register, 38.3 ps
  of which returns as reconvergence pessimism.
* Probe hops from a slice's slot state into the probe registers (-211.8 ps,
  ``u_slice1.slot_valid[0]_reg`` to ``probe_fp[97]_reg``): three ``BUFx16f`` in a row, the last
  driving 42.8 fF with a 297.5 ps edge at the register.
* Further result and probe hops, ``u_lane1.record_data``, ``ins_fp`` and the result gate of
  lane 0 (-88 to -152 ps).

Both classes are nets that the router took much longer than the global route had them, and
both zig-zag along the band. The worst result hop starts above tile 3 (``place7682`` at
x = 386.5 um), runs west to the result select of lane 3 (``_48745_``, an ``OA22x2`` at
x = 232.7 um), and comes back east to lane 3's register (through ``wire17091`` at x = 315.6 um):
about 160 um more than the straight run. Placement puts each lane's result select at the middle
of its inputs, which come from all four tiles, instead of beside the lane register that it feeds.
The worst probe hop does the same between x = 128 and 250 um. The next changes are to place each
hop's select beside its receiving register (a region for each lane's and slice's select, as the
tile fences its channel logic), and then to the lane registers' clock.

Sign-off on the route-stage database
------------------------------------

As in R16, the route-stage database was finished (fill, GDS) in a scratch worktree and signed
off there, standing in for the ECO's output, with every check but the function checks (which
CI runs), the deck's DRC (most of a top run's time) and the lock
(``signoff run signoff/dedup_top.toml --only size,equiv,rtl,structure,crossings,frozen,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,levels,goals``). A run with ``--only`` is no sign-off; its figures:

=========================  ====================================================  ===========================
Check                      R24 (R17 netlist, R18 tile views)                     R16 (R11 netlist)
=========================  ====================================================  ===========================
Setup, func SS             -228.4 ps, 375 of 22,454 endpoints, TNS -9.85 ns      -158.4 ps, 814 endpoints
Hold, func FF / SS / TT    -14.2 ps (118) / -12.0 ps (99) / -6.2 ps (34)         -16.9 / +1.6 / -8.3 ps
Slew, SS                   732 pins over 320 ps, worst 756.5 ps                  855 pins
Capacitance, SS            3 pins, worst 49.3 fF against 46.1 fF                 1 pin
Clocks                     port skew 37.7 ps; clock slew 102.0 ps at TT on 20    33.4 ps; 33.2 ps
                           pins (fails)
IR drop                    0.971% (6.8 mV), passes the 2.0%                      0.756%
Power, workload            78.8 mW (71.5 mW in the macros' figures)              n/r
Routing, LVS               32 router violations; 8 shorts                        7; 1 short
Structure, equivalence,    pass                                                  pass
RTL, crossings, grid,
macros, SDC, exceptions
=========================  ====================================================  ===========================

Layout: ``pictures/dedup_top_r24_routed.png`` (the band's buses cross the two middle tiles on
M6 and M7, as in R14). The clock slew is new: a leaf of lane 0's gated record read clock
(``clknet_4_0__leaf_u_lane0.u_record_queue.read_clk``) runs 110 um from its buffer at
x = 190 um to the record read data registers that R17 added, at x = 92 um. ``levels`` fails
only because its pending row has nothing under it since the tile passes (R18), and the row is
removed; ``goals`` reads the bench figures, which this run did not include.

Flat timing
-----------

``make check-flat-timing`` over this top's sign-off folder and the R18 tile's
(``FLAT_TOP_OUT`` set to the scratch run's folder) fails in every mode and corner:

===============  =================  =================  ======================
Mode, corner     Setup, flat        Hold, flat         Top alone, setup/hold
===============  =================  =================  ======================
func SS          -228.4 ps          -46.9 ps           -228.4 / -12.0 ps
func FF          +85.8 ps           -23.2 ps           +86.0 / -14.2 ps
shift SS         +6,269.6 ps        -46.9 ps           +6,253.4 / -12.0 ps
shift FF         +6,572.8 ps        -23.2 ps           +6,573.5 / -10.4 ps
===============  =================  =================  ======================

Flat setup equals the top's own, since the worst paths are the top's. Flat hold is 35 ps worse at
SS: the descriptor hop from tile 3 into lane 3's reorder buffer
(``u_tile3/desc_lba[21]_reg`` to ``u_lane3.u_reorder.entry_lba[21]_reg``, -46.9 ps). The tiles'
input budgets are exceeded at SS: ``probe_soon`` arrives 418.8 to 480.2 ps after the tile's mean
clock against 320 ps, the probe inputs up to 486.9 ps and the insert inputs up to 483.6 ps
against 300 ps, where R16 read 385.7 ps for the probe inputs.

Metadata port at the routed top (the second review's case 2), flat, worst slack:

===================  ===========================================================  =========
Path group           SS                                                           FF
===================  ===========================================================  =========
md_* inputs, setup   -54.9 ps, ``md_ins_valid`` to a slot clock gate's enable     +85.8 ps
md_* inputs, hold    -16.4 ps, ``md_rec_ready`` to ``u_md_rec.count[2]_reg``      -8.2 ps
md_* outputs, setup  +70.6 ps, ``u_md_rec.output_valid_reg`` to ``md_rec_valid``  +208.7 ps
md_* outputs, hold   +113.5 ps                                                    +42.0 ps
===================  ===========================================================  =========

The outputs meet their 650 ps budget against the real clock latency at the east edge, as in
R16; the inputs miss into the slot clock gates and in hold.

Not run in this record: the ECO stage (threshold-voltage swaps and the route passes for the 32
router violations), which the session's time did not allow after the route stage, the deck's
DRC, scan shift and four-state simulation of this netlist.
