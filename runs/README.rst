Runs
====

Every run that decided something has a record in this folder. Figures are at the SS corner
(0.63 V, 100 C) with 5% OCV, 10% on the typical-only macro views and 30 ps of setup uncertainty.
Until the clock tree is built, clocks are ideal and parasitics are estimated from placement, so
slack at placement is an estimate of what routing will give.

=====  =====================================  ==========  =========  ========  ======  ========  =====  ======================
Run    What                                   Stage       WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Area (um2)
=====  =====================================  ==========  =========  ========  ======  ========  =====  ======================
R01    First synthesis, QUEUE_DEPTH chosen    synthesis   n/r        n/r       n/r     n/r       n/r    tile 8,152; top 6,564
R02    First placement, both levels           placement   tile +5.5  tile 0    n/r     n/r       n/r    tile die 17,544
                                                          top -70.9  top -135  n/r     n/r       n/r    top die 99,832
R03    Per-unit reset registers kept          placement   top +1.9   top 0     n/r     n/r       n/r    top die 99,832
R04    Bench, coverage and mutants            RTL         n/r        n/r       n/r     n/r       n/r    n/r
R05    Flat timing estimate, both levels      placement   -266.9     -3,131    -16.4   n/r       n/r    n/r
R06    Tile clock tree                        clock tree  +0.3       0         +3.6    n/r       n/r    n/r
R06    Tile global route with repair          global rt   -1.4       -1.4      +6.7    n/r       n/r    n/r
R06    Tile detailed route and fill           routed      -81.7      -1,279    -5.3    n/r       0      tile die 17,544
R07    Tile rebuilt, netlist without FSM      routed      -692.0     -35,483   -7.4    n/r       0      tile die 17,544
       recoding (flow figures)
R07    Tile sign-off run                      sign-off    -670.7     -32,910   -7.4    n/r       0      tile die 17,544
R08    Top clock tree with the tile branch    clock tree  -53.9      -333      -107.7  n/r       n/r    top die 99,832
R08    Top global route before repair         global rt   -330.9     -171,206  -229.0  n/r       n/r    top die 99,832
R09    Top clock tree, R07 tile views         clock tree  -59.9      -358      -21.2   n/r       n/r    top die 99,832
R09    Top global route, no repair            global rt   -329.2     -167,725  -255.0  0         n/r    top die 99,832
R09    Top detailed route and fill            routed      -333.7     -162,427  -257.8  n/r       0      top die 99,832
R09    Top sign-off run                       sign-off    -333.7     -176,900  -257.8  n/r       0      top die 99,832
R10    Flow against sign-off on R07           sign-off    -670.7     -32,905   -7.4    n/r       n/r    tile die 17,544
       (one mode and corner a session)
R11    Tile, split decide stage, global       global rt   -26.1      -663      +1.9    0         n/r    tile die 17,697
       route after two repairs
R11    Tile routed, after swaps (R11a/c)      routed      -23.0      -207      -7.9    n/r       0      tile die 17,697
R11    Tile sign-off run (R11c)               sign-off    -23.0      -207      -7.9    n/r       0      tile die 17,697
R11    Tile, region buffers and macro clock   routed      -120.6     -3,763    +0.8    n/r       0      tile die 17,697
       buffers (R11d), before the ECO
R11    Tile after the ECO stage (R11f)        routed      -15.0      -33       +1.5    n/r       0      tile die 17,697
R12    Top clock trials on the R09 netlist    global rt   n/r        n/r       n/r     0         n/r    top die 99,832
       (five trials, see the record)
R12    Top clock stage, R11 netlist           clock tree  -52.5      -338      -11.8   n/r       n/r    top die 100,505
R12    Top first global route, R11 netlist    global rt   -1,458.4   -443,357  -515.3  n/r       n/r    top die 100,505
       (stopped in its balance step)
R13    Top global route, clock nets first     global rt   -182.1     -65,327   -22.9   0         n/r    top die 100,505
       (trial on R12b's clock stage)
R13    Tile after the ECO stage               routed      -14.6      -22       +6.1    n/r       0      tile die 17,697
R13    Tile sign-off run                      sign-off    -14.6      -22       +6.1    n/r       0      tile die 17,697
R13    Tile B0, first build, after the ECO    routed      -70.0      -226      +6.9    n/r       0      tile die 15,830
R14    Top A0, repair kept out of the         global rt   -110.4     -33,860   -19.3   0         n/r    top die 100,505
       channels, after repair
R14    Top B0, the same                       global rt   -206.1     -5,924    -29.8   0         n/r    top die 92,297
R14    Top B0, second repair pass (trial)     global rt   -273.6     -6,864    -18.9   n/r       n/r    top die 92,297
R14    Top A0 routed, route stage             routed      -158.4     -39,341   -17.0   n/r       7      top die 100,505
R14    Tile A0, result-gate skew buffer       sign-off    -38.7      -125      +7.6    n/r       0      tile die 17,697
       (trial, dropped)
R14    Tile A0 sign-off again on R13 layout   sign-off    -14.6      -22       +6.1    n/r       0      tile die 17,697
R15    Tile A0, delay buffers spread and      sign-off    -12.7      -13       +6.4    0         0      tile die 17,697
       repair margins (run 1)
R15    Tile A0, way gate clocked with its     sign-off    +8.5       0         +6.4    0         0      tile die 17,697
       macro (run 2, adopted)
R15    Tile A0, branch buffers moved (run 3)  routed      -27.1      -373      -5.4    0         1      tile die 17,697
       ECO route failed
R15    Tile B0, the same scripts              global rt   -56.6      -256      +4.3    1         n/r    tile die 15,830
R16    Top A0 sign-off, route-stage database  sign-off    -158.4     -39,450   -16.9   n/r       7      top die 100,505
       without the ECO (stopped)
R17    Top RTL, registers at both ends of     clock tree  -55.0      -341      -15.2   n/r       n/r    top die 100,505
       the band
R18    Tile A0, channel-end straps (run 1)    sign-off    -13.1      -13       +6.0    0         0      tile die 17,697
R18    Tile A0, long-net ECO buffer (run 2,   sign-off    +5.6       0         +6.9    0         0      tile die 17,697
       SIGNOFF PASS)
R18    Tile B0, the same scripts (two runs)   global rt   -57.9      -1,046    +5.3    60        n/r    tile die 15,830
R18    Tile B0, routed despite the overflow   routed      -92.6      -1,056    +2.8    60        0      tile die 15,830
       (trial)
R19    Top A0, R17 netlist, clock stage       clock tree  -55.3      -258      -19.6   n/r       n/r    top die 100,505
R19    The same, global route after repair    global rt   -117.4     -3,181    -12.3   0         n/r    top die 100,505
       with margins (detailed route stopped)
R20    Top, gates copied to their leaves      clock tree  -22.4      -930      -14.9   n/r       n/r    top die 100,505
       (trial)
R20    The same, global route after repair    global rt   -171.9     -2,406    -7.3    0         n/r    top die 100,505
R21    Tile B0, enables at the channel        routed      -100.3     -3,812    -8.3    1         1      tile die 15,830
       mouths, no margins (run 1)
R21    Tile B0, with margins (run 2)          routed      -86.4      -2,433    -17.3   1         0      tile die 15,830
R21    The same, sign-off on the route-stage  sign-off    -86.4      -2,408    -17.3   1         0      tile die 15,830
       database (ECO unfinished)
R22    Top A0 on R18's tile views, one        global rt   -96.6      -1,777    -15.0   0         n/r    top die 100,505
       repair pass (trial)
R22    The same, second repair pass           global rt   -132.9     -2,724    -14.2   0         n/r    top die 100,505
R23    Tile B0, buffers moved off the wrong   global rt   -60.4      -260      +7.5    4         n/r    tile die 15,830
       channel (trial)
R23    Tile B0, the same in full (route       routed      -83.9      -512      +6.2    1         0      tile die 15,830
       stage)
R23    The same, sign-off on the route-stage  sign-off    -82.5      -542      +6.2    1         0      tile die 15,830
       database (ECO unfinished)
R24    Top A0 routed on R18's tile views      routed      -228.4     -9,722    -14.2   0         32     top die 100,505
R24    The same, sign-off's checks on the     sign-off    -228.4     -9,845    -14.2   0         32     top die 100,505
       route-stage database (``--only``)
R25    Tile B0, clock gates split by region   routed      -97.8      -1,110    +1.8    n/r       0      tile die 15,830
       (route stage, dropped)
R25    Tile B0, route stage's repair buffers  routed      -62.4      -524      +1.9    3         0      tile die 15,830
       moved (route stage)
R25    The same, sign-off on the route-stage  sign-off    -62.4      -525      +1.9    3         0      tile die 15,830
       database
R25    The same after the ECO stage           routed      -68.9      -469      +6.7    3         0      tile die 15,830
R25    The same, sign-off after the ECO       sign-off    -68.7      -465      +6.7    3         0      tile die 15,830
       (recorded, SIGNOFF OPEN)
R26    Top A0, receivers fenced over their    global rt   -331.1     -12,403   -8.0    n/r       n/r    top die 100,505
       tiles (trial 1, not used)
R26    The same with the read data registers  global rt   -312.5     -18,908   -8.1    n/r       n/r    top die 100,505
       (trial 2, not used)
R26    Top A0 R24, ECO swaps (resizer         ECO         -70.6      n/r       n/r     n/r       n/r    top die 100,505
       figure; route passes unfinished)
R27    Tile B0, late select fenced (trial,    global rt   -90.9      -21,611   +9.3    n/r       n/r    tile die 15,830
       dropped)
R27    Tile B0, late select moved into the    routed      -82.3      -743      +6.6    n/r       0      tile die 15,830
       east channel (trial, dropped)
R27    Tile B0, late select moved from below  routed      -85.3      -5,621    +3.9    n/r       0      tile die 15,830
       the macros (trial, dropped)
R28    Top A0 R24, ECO stage to its end       ECO         -70.6      n/r       n/r     n/r       15     top die 100,505
       (resizer figure; stage failed)
R29    Top B0 on R25's tile views, repair     global rt   -139.2     -3,339    -9.4    n/r       n/r    top die 92,297
       pass and full reroute
R30    Tile A0, late pick mapped apart        routed      -110.3     -3,734    -15.9   n/r       0      tile die 17,544
       (trial, dropped)
R30    Tile B0, the same (trial, dropped)     routed      -117.2     -24,172   -5.0    n/r       0      tile die 15,830
R31    Top A0, clock gate chains, macros      routed      -188.7     -14,031   -29.0   n/r       230    top die 100,505
       off the strap pairs (trial)
R31    Top A0, chains, stacks at the macro    global rt   -67.8      -1,398    -8.1    n/r       n/r    top die 100,505
       edges taken out (8b7d2e9)
R31    Top B0, chains, macros moved, repair   global rt   -62.8      -1,873    -8.9    n/r       n/r    top die 92,297
       pass and full reroute
R31    Top B0, the same, routed               routed      -140.7     -7,964    -24.9   n/r       359    top die 92,297
R32    Top A0, grid without the edge stacks,  routed      -146.9     -7,344    -27.6   n/r       132    top die 100,505
       routed from R31's global route
R32    Top B0, the same grid, rebuilt from    global rt   -78.5      -3,535    -2.8    n/r       n/r    top die 92,297
       the grid stage, repair pass
R32    Top B0, the same, routed               routed      -220.9     -10,786   -24.6   n/r       15     top die 92,297
R32    Top A0, ECO stage repair (resizer      ECO         -57.0      n/r       -1.1    n/r       n/r    top die 100,505
       figure, route passes not finished)
R32    Top B0, the same                       ECO         -62.8      n/r       -2.6    n/r       n/r    top die 92,297
R32    Top A0, receivers fenced again         global rt   -543.9     -64,378   n/r     n/r       n/r    top die 100,505
       (trial, before repair, not used)
R33    Tile A0 built again, unchanged         sign-off    +5.6       0         +6.9    0         0      tile die 17,697
       scripts (SIGNOFF PASS)
R33    Tile B0 built again on the current     routed      -46.5      -417      +5.0    n/r       0      tile die 15,830
       scripts (route stage, ECO stopped)
R33    Top A0, mended coalescer, shift        clock tree  -16.4      -268      -11.5   n/r       n/r    top die 100,505
       skew, stacks cleared 3.5 um
R33    The same, repair pass and full         global rt   -55.2      -1,800    -8.6    n/r       n/r    top die 100,505
       reroute
R34    Top A0, R33's global route routed in   routed      -146.1     -5,459    -5.6    n/r       49     top die 100,505
       detail (route stage)
R34    The same, sign-off's checks on the     sign-off    -146.1     -5,456    -5.6    n/r       48     top die 100,505
       route-stage database (``--only``)
R34    The same, ECO stage repair (resizer    ECO         -48.0      n/r       -2.6    n/r       n/r    top die 100,505
       figure, route pass stopped)
R35    Tile B0, ECO stage routing every       routed      -59.5      -300      +7.1    n/r       0      tile die 15,830
       signal net on its guides
R35    Tile B0 sign-off run (SIGNOFF OPEN)    sign-off    -58.6      -266      +7.1    n/r       0      tile die 15,830
R35    Top B0, current RTL, repair pass and   global rt   -46.3      -6,075    -3.8    n/r       n/r    top die 92,297
       full reroute
R35    Top A0, grid of 184c2f8 (1 um),        global rt   -97.6      -3,753    -4.1    n/r       n/r    top die 100,505
       repair pass and full reroute
R35    The same, detailed route stopped in    routed      n/r        n/r       n/r     n/r       302    top die 100,505
       its 15th iteration
R36    Tile A0 sign-off again, IR sources     sign-off    +5.6       0         +6.9    0         0      tile die 17,697
       from the current top grid (PASS)
R36    Top A0, record macros on pairs of      clock tree  -14.0      -106      -39.3   n/r       n/r    top die 100,505
       their own (31917d6)
R36    The same, repair pass and full         global rt   -96.1      -2,781    -5.3    n/r       n/r    top die 100,505
       reroute
R36    The same, detailed route ended in      routed      n/r        n/r       n/r     n/r       106    top die 100,505
       its 15th iteration
R36    Top B0, the same grid, repair pass     global rt   -129.0     -2,421    -9.3    n/r       n/r    top die 92,297
       and full reroute
R37    Tile A0 built again (0c57ddb)          sign-off    +5.6       0         +6.9    n/r       0      tile die 17,697
R37    Tile B0 built again, second build      sign-off    -62.4      -419      +3.8    n/r       0      tile die 15,830
R37    Top A0, repair pass and full reroute   global rt   -91.3      -2,704    -3.8    0         n/r    top die 100,505
R37    Top A0 with useful skew after repair   global rt   -116.0     -5,128    -8.2    0         n/r    top die 100,505
       (not used)
R37    The same, detailed route ended in      routed      n/r        n/r       n/r     n/r       76     top die 100,505
       its 16th iteration
R37    Top B0, repair pass and full reroute   global rt   -115.4     -2,574    -12.9   0         n/r    top die 92,297
R38    ECO stage on a starved route (tile     routed      +10.5      0         +4.8    n/r       1,469  tile die 17,697
       A0, scratch): the miss is kept
R38    Tile B0 built again                    sign-off    -58.6      -291      +7.1    n/r       0      tile die 15,830
R38    Top A0, repair pass and full reroute   global rt   -91.3      -2,704    -3.8    n/r       n/r    top die 100,505
       (R37's figures again)
R38    Top A0, route stage's detailed route   routed      -180.0     -6,073    -14.9   n/r       168    top die 100,505
       (17 iterations), extracted
R38    Top B0 on the B0 tile of R38           clock tree  -29.5      -987      -32.3   n/r       n/r    top die 92,297
R38    The same, repair pass and full         global rt   -129.0     -2,421    -9.3    n/r       n/r    top die 92,297
       reroute (R36's figures again)
R39    Top A0, ECO stage's three route        routed      -120.8     -673      -3.9    n/r       43     top die 100,505
       passes, extracted
R39    Top A0, first full sign-off            sign-off    -120.8     -779      -3.9    n/r       43     top die 100,505
R39    Top B0, route stage's detailed route   routed      -190.8     -10,184   -23.5   n/r       39     top die 92,297
       (17 iterations), extracted
=====  =====================================  ==========  =========  ========  ======  ========  =====  ======================

n/r: not run at that stage. Hold is the worst at FF. The TNS of R14's tile trial is the ECO
stage's figure. Sign-off TNS is the sum over the missing
endpoints at SS (52 in R07, 1,763 in R09). DRC in the table is the router's count; R09's
sign-off run found 404 markers of the deck in the power grid. Synthesis area is the mapped netlist's instance area
with macros (tile) or with the tiles as black boxes (top).

Records: R01 in ``r01_first_synthesis.rst``, R02 and R03 in ``r02_first_placement.rst``, R04 in
``r04_bench_mutants.rst``, R05 in ``r05_flat_estimate.rst``, R06 in ``r06_tile_clock_route.rst``, R07 in
``r07_tile_rebuild.rst``, R08 in ``r08_top_clock_route.rst``, R09 in ``r09_top_route.rst``, R10 in
``r10_correlation.rst``, R11 in ``r11_slice_split.rst``, R12 in ``r12_top_clock_tree.rst``, R13 in ``r13_route_clock_first.rst`` (pin comparison excerpt in ``pins_dedup_tile.txt``), R14 in ``r14_keepouts.rst`` (top pin comparison in ``pins_dedup_top.txt``), R15 in ``r15_tile_delay_buffers.rst``, R16 in ``r16_top_signoff_route.rst``, R17 in ``r17_band_registers.rst``, R18 in ``r18_tile_signoff.rst``, R19 in ``r19_top_route.rst``, R20 in ``r20_gate_clones_trial.rst``, R21 in ``r21_b0_tile_route.rst``, R22 in ``r22_top_repair_passes_trial.rst``, R23 in ``r23_b0_detours_eco_route.rst``, R24 in ``r24_top_route.rst``, R25 in ``r25_b0_clock_gates_route_detours.rst``, R26 in ``r26_top_receiver_fences_eco.rst``, R27 in ``r27_b0_late_select.rst``, R28 in ``r28_top_eco.rst``, R29 in ``r29_top_b0_global_route.rst``, R30 in ``r30_late_pick_mapped_apart.rst``, R31 in ``r31_top_gate_chains.rst``, R32 in ``r32_top_routes_grid_stacks.rst``, R33 in ``r33_coalescer_idle_edge_rebuild.rst``, R34 in ``r34_top_route_ir.rst``, R35 in ``r35_b0_tile_top_routes.rst``, R36 in ``r36_top_record_macro_pairs.rst``, R37 in ``r37_top_useful_skew_rebuild.rst``, R38 in ``r38_eco_route_misses.rst``, R39 in ``r39_top_a0_first_signoff.rst``. R03's top slack leaves out paths through
the tiles, whose placed timing model was wrong (R05). Layout pictures of the placed and routed levels are in ``pictures/``.
