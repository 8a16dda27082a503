R16: sign-off of the routed top without its ECO
================================================

The ECO stage of the A0 top (run R14's routed database) did not finish: its detailed route
started from 30,739 violations, as many as the route stage's own first iteration, and after
14 iterations and two hours it still had 173. To see every other check on a routed top for the
first time since R09, we ran the final stage and sign-off on the route stage's database in a
scratch build folder, with that database standing in for the ECO's output. The layout is R14's
(R11 netlist, R13 tile views). Figures are sign-off's unless marked as flow figures. Final and
sign-off ran with 4 threads.

ECO stage at the top
--------------------

Repair on the extracted wires sized 774 drivers for slew and added 504 cells, which changed
1,885 nets. Legalization moved every cell that grew, and the router's first iteration then
reported 30,739 violations, against 3,494 for the tile's ECO and 29,651 for the top's full
route (R13). The iterations took 4 to 13 minutes each at 7 threads, as in the route stage:

=========  ==========
Iteration  Violations
=========  ==========
0          30,739
3          2,147
11         331
14         173
=========  ==========

The stage sets no iteration bound, so at this pace it would not end within a session. We
stopped it. An ECO at the top therefore costs as much as the detailed route itself, about three
hours. Threshold-voltage swaps keep every pin where it is and need no routing, so the next ECO
should run them first on their own and route only for the sizing and buffers that remain.

Sign-off
--------

``SIGNOFF FAIL`` with routing, LVS, IR, clocks and record failing, and DRC, slack, electrical
and levels open. IR and clocks fail only because their pending rows now have nothing under
them.

=========================  ===================================================  ===========
Check                      Result                                               R09
=========================  ===================================================  ===========
Setup, func SS             -158.4 ps, 814 of 21,436 endpoints                   -333.7 ps
Hold, func FF              -16.9 ps, 182 endpoints, all on ``md_ins_*`` inputs  -257.8 ps
Hold, func TT              -8.3 ps, 26 endpoints                                n/r
Slew, SS                   855 pins over 320 ps, worst 746.5 ps                 445 pins
Capacitance, SS            1 pin (``u_lane1.result_hit_reg``, 50.5 fF)          1 pin
Clock skew, port skew      75.0 ps, 33.4 ps; clock slew 33.2 ps                 fail
IR drop                    0.756% (5.29 mV), passes the 2.0%                    8.71%
Routing                    7 router violations, one M2 short                    0
LVS                        the same short (``_26818_`` to ``net7394``)          pass
DRC                        2 ``M4.S.1`` at the short's neighbour (200.48,       404 markers
                           163.10) um; no ``M6.W.2`` or ``V7.M7.EN.1``
=========================  ===================================================  ===========

In the layout picture (``pictures/dedup_top_r14_routed.png``) the band's routing crosses the
two middle tiles on M6 and M7, as in R09. The via stacks of the current grid are clean on a routed
top, and the designed clock tree and
the grid derived from the current pass sign-off. The router's violations are the ECO's to
clear. Setup, hold and slew are where R14 left them.

Flat timing
-----------

``make check-flat-timing`` over this top and the R13 tile sign-off run fails in every mode and
corner:

===============  =================  =================  ======================
Mode, corner     Setup, flat        Hold, flat         Top alone, setup/hold
===============  =================  =================  ======================
func SS          -246.2 ps          -29.8 ps           -158.4 / +1.6 ps
func FF          +80.5 ps           -15.5 ps           +82.6 / -16.9 ps
shift SS         +6,138.1 ps        -29.8 ps           +6,133.0 / +6.4 ps
shift FF         +6,521.7 ps        -17.2 ps           +6,524.6 / -18.2 ps
===============  =================  =================  ======================

The flat setup figure is 88 ps worse than the top's own, because probe inputs of tiles 0 and 3
arrive up to 385.7 ps after the tile's mean clock against a budget of 300 ps (the probe
registers placed over the neighbouring tile, R14). ``probe_soon`` arrives at 183.8 to 281.8 ps
against its budget of 400 ps, so the tile's budget for it is 118 ps looser than the top needs.
The tile's worst path in B0 and its last failing path in A0 start at ``probe_soon``, so that
budget is the next to derive again.

Metadata port at the routed top (the second review's case 2):

=======================  ===========================================================
Path group               Worst slack
=======================  ===========================================================
md_* inputs, setup SS    -70.6 ps, ``md_ins_valid`` to a slot clock gate's enable
md_* inputs, hold FF     -15.5 ps, ``md_ins_pba[8]`` to ``u_md_ins.g_slot[1].data_q[8]_reg``
md_* outputs, setup SS   +102.1 ps, ``u_md_rec.output_valid_reg`` to ``md_rec_valid``
md_* outputs, hold FF    +40.6 ps
=======================  ===========================================================

The outputs meet their 650 ps budget against the real clock latency at the east edge. The
inputs miss at a clock gate whose clock comes 200 ps before the registers it gates, as do the
worst RTL paths of R14, and in hold where repair left three hold buffers on a 57 ps skew.

Not run
-------

The ECO stage to its end, the B0 top (its route was stopped again at this record), scan shift
and four-state simulation of this netlist.
