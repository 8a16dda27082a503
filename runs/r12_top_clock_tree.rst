R12: designed top clock tree, balanced on global-route wires
=============================================================

R09's stock tree spread ``core_clk`` over 327 ps on routed wires and put it 175 ps after
``reg_clk``. The new tree (``flow/dedup_top/clock.tcl``, plan section Top clock tree) is an
H-tree from the west port to one tap per tile column, with equal tile arms and, in each column,
delay chains ahead of the clock gates and the ungated registers. The chains are set on
placement estimates in the clock stage and again after the first global route
(``flow/dedup_top/balance.tcl``). It was developed on R09's placed database (the netlist before
the R11 revision) in a scratch folder, judged at global route, and then built on the R11
netlist.

Trials on the R09 netlist
-------------------------

=====  ==========================================  ===========  ============  =============  ==========
Trial  Change                                      Spread, SS   Tile pins,    Port regs      Stopped at
                                                   (ps)         SS (ps)       from mean
=====  ==========================================  ===========  ============  =============  ==========
1      first build; repair removed chain heads     296.7        449.8-486.0   12.0           repair
2      tree held (dont_touch), chains rebalanced   160.7        546.2-555.1   24.7           EST-0104
3      chains only lengthened on routed wires      124.4        530.4-535.9   11.3           EST-0104
4      new nets held only after their route        160.1        557.3-579.3   22.4           EST-0104
5      estimator restarted, tile arms fine-tuned   171.6        546.0-555.1   9.1            --
=====  ==========================================  ===========  ============  =============  ==========

Figures are at global route after balancing, before repair. For comparison, R09's stock tree
read a spread of 309.3 ps and port registers up to 185.9 ps from the mean at the same point.

- In the first trial the clock stage's setup repair took the first buffer of every column chain
  out as redundant (``RSZ-0059 Removed 4 buffers``), which cut the chains off. The tree's own
  buffers and nets are now held (dont_touch) and changed only by the balance steps.
- Trials 2 to 4 stopped in the first repair after balancing::

      [ERROR EST-0104] inconsistent parasitics state

  It was reproduced on the tile in two minutes: any buffer made through the database between
  ``global_route -start_incremental`` and ``-end_incremental``, followed by
  ``estimate_parasitics -global_routing``, stops the next ``repair_design``. Running
  ``estimate_parasitics -placement`` first lets repair go on.
- A chain buffer moves a tile pin by about 27 ps a corner, so the four tile pins stood up to
  22 ps apart at SS. The last buffer of each tile chain now takes the drive and threshold voltage
  that bring its pin nearest the latest one, which left 9.1 ps.
- ``reg_clk`` came within 1 ps of ``core_clk``'s mean at SS in trials 3 and 5.

The ungated registers' spread inside a column (about 120 to 170 ps at SS) is left to hold
repair.

Build on the R11 netlist
------------------------

The top was synthesized again from the R11 RTL (33,050 cells), its chains ordered by the new
scan rule, and placed with the launch registers of the crossbar hops held over their sending
tiles (122 a tile) through global placement (410 s, +3.1 ps at SS with ideal clocks). The clock
stage on placement estimates gave::

    core_clk ss: mean arrival 760.2 ps, spread 76.6 ps, 480 port registers within 8.8 ps
    reg_clk ss: mean arrival 760.8 ps, spread 5.1 ps, 480 port registers within 1.0 ps
    tile pins: 426.0 432.2 431.0 435.7 ps at SS
    ss: setup worst slack -52.5, TNS -337.9; hold worst slack 8.7, TNS 0.0 (ps)
    ff: setup worst slack 101.7, TNS 0.0; hold worst slack -11.8, TNS -817.6 (ps)

The placement's wire length (HPWL) rose to 484,569 um, against about 443,000 um for R09, and the
placer's final weighted congestion was 1.06. The route stage's first global route took about 80
minutes (R09's took a few), and its wires are far longer than the placement estimates::

    core_clk ss: mean arrival 1201.8 ps, spread 445.1 ps, 480 port registers within 103.6 ps
    ss: setup worst slack -1458.4, TNS -443357.4; hold worst slack -522.4, TNS -257076.7 (ps)
    ff: setup worst slack -701.6, TNS -27837.6; hold worst slack -515.3, TNS -373930.1 (ps)
    balance round 1: tile u_tile0 pin 171.4 ps before the latest, summed over the corners

The clock arrives 440 ps later than the clock stage estimated, which is detour, not tree. The
band is congested: every hop now runs from the tile's north pins to its launch register and on
to four receivers, and the launch registers stand in two dense rows over each tile (picture
``pictures/dedup_top_place.png``, 60 to 80% density along the band). The stage was stopped when
this pass ended, in its balance step, so no routed figure of the top on the R11 netlist exists.
The next pass starts from the congestion report of this global route: the band's height, the
launch registers' rows and the layer adjustments.

The first attempt on the R11 netlist was stopped in its route stage, because the mutant check's
run without mutants failed on the record arbiter: with a variable part-select, the design as the
check reads it kept reading the first record of lanes 1 to 3, while the synthesized netlist
passed gate simulation. The arbiter now picks the granted pointer with constant part-selects,
and the top was synthesized and laid out again. Its clock stage matched the one above within a
few ps.
