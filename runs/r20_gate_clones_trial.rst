R20: clock gates copied down to their leaves (top, trial)
==========================================================

At the top's clock stage (R19) every failing path ends at a clock gate or starts at the metadata
port, and the gates are clocked early: a gate with more registers than one leaf cluster (20) gets
a tree of its own below it, and the balance then clocks the gate that tree's insertion ahead of
its registers (the ``md_ins`` slot gate 197 ps before the port's reference register). Of the
top's 132 gates, 116 drive 32 to 200 registers, spread over up to 108 um.

Trial
-----

The top's clock script with ``GATE_CLONES=1`` (``flow/dedup_top/gate_clones.tcl``, run in a
scratch folder) copies each such gate
until every copy drives at most 20 registers, split by halving the group along its longer side,
and puts each copy (``ICGx3``) at the centre of its registers, which it drives with no tree
below it. The copies share the gate's enable, test enable and clock. Everything else is the
flow's clock stage, on R19's placement, with R15's tile views and 3 threads.

===============================================  ============================  ============================
Top A0 clock stage, SS (flow figures)            R19 (flow)                    Gates copied (trial)
===============================================  ============================  ============================
Clock gates                                      132                           505 (373 new)
Clock buffers, area                              1,354, 350.7 um2              162, 37.9 um2
``core_clk`` spread, port registers from mean    101.5 ps, 10.0 ps             62.7 ps, 17.9 ps
Before repair                                    -150.6 ps, TNS -2,487 ps      -133.8 ps, TNS -5,119 ps
After repair                                     -55.3 ps, TNS -258 ps         -22.4 ps, TNS -930 ps
Hold after repair, SS / FF                       -11.7 / -19.6 ps              +7.8 / -14.9 ps
``md_ins`` slot gate ahead of the reference      197 ps                        152 ps
===============================================  ============================  ============================

The copies cut the tree to a ninth of its buffers and its spread by 39 ps, and the worst path
gained 33 ps. The slot gate is still 152 ps ahead, though: the column's gated registers are
balanced as a whole against its free ones, and the ``md_ins`` slot registers, now the earliest
of their column (754.1 ps against the reference's 868.4 ps, late and early derates included),
take their port inputs at -21.3 ps, so the failing sum grew. The next step would balance each
copy's registers against the port registers rather than the column's mean.

The trial went on through the route stage's global route and repair (``GLOBAL_ONLY=1``, 4
threads, in a scratch worktree with the same scripts and views):

===============================================  ============================  ============================
Top A0 global route, SS (flow figures)           R19 (flow)                    Gates copied (trial)
===============================================  ============================  ============================
Before repair                                    -254.6 ps, TNS -30,905 ps     -243.4 ps, TNS -30,351 ps
After repair                                     -117.4 ps, TNS -3,181 ps      -171.9 ps, TNS -2,406 ps
Hold after repair, FF                            -12.3 ps, TNS -376 ps         -7.3 ps, TNS -56 ps
Repair                                           1,020 setup endpoints,        1,287 setup endpoints,
                                                 239 hold buffers              477 hold buffers
===============================================  ============================  ============================

After repair the worst paths of the trial are crossings of the band, not gate enables: a result
hop from ``result_launch_valid[11]_reg`` to ``u_lane3.result_pba[19]_reg`` (-171.9 ps) and probe
registers fed from a slice's slot valid (-104.5 ps); the metadata inputs follow at -43.5 ps. The
failing sum and hold are better, the worst path is not, so the flow does not copy gates
(``GATE_CLONES`` is unset) until the balance per copy is written.
