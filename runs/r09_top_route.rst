R09: top route, GDS and first sign-off run
==========================================

The top was placed again against the R07 tile's views (217 s, worst setup +2.6 ps at SS with
ideal clocks) and its clock stage run as in R08. It was then routed, finished and signed off
(``make signoff-top``, with the tile's stages taken as built). A second clock stage, which
balances the tree on global-route wires, was tried beside it and is not yet in the flow.

Clock stage on estimated wires
------------------------------

The stage's own figures (``build/dedup_top/6_1_cts.log``), with the tile views' mean arrivals of
294.9 ps (SS) and 189.8 ps (FF)::

    ss: tile pins at 394.4 393.6 392.6 391.6 ps, tile latency 294.9 ps, register target 687.9 ps
    ff: tile pins at 249.5 248.9 248.2 247.5 ps, tile latency 189.8 ps, register target 438.3 ps
    core_clk: 8 delay buffers, mean arrival 712.7 ps at SS, 434.1 ps at FF
    reg_clk: 24 delay buffers, mean arrival 732.1 ps at SS, 428.3 ps at FF
    core_clk ss: mean arrival 709.0 ps, spread 169.7 ps, 480 port registers within 76.3 ps
    ss: setup worst slack -59.9, TNS -357.7; hold worst slack -0.9, TNS -0.9 (ps)
    ff: setup worst slack 99.9, TNS 0.0; hold worst slack -21.2, TNS -109.4 (ps)

Global route
------------

The same database on global-route wires (``7_route.log``, the same figures in two starts)::

    core_clk ss: mean arrival 896.2 ps, spread 309.3 ps, 480 port registers within 185.9 ps
    reg_clk ss: mean arrival 744.1 ps, spread 16.6 ps, 480 port registers within 10.6 ps
    ss: setup worst slack -329.2, TNS -167725.2; hold worst slack -217.2, TNS -146030.0 (ps)
    ff: setup worst slack -9.6, TNS -9.6; hold worst slack -255.0, TNS -196221.0 (ps)

``core_clk`` comes 187 ps later on routed wires than the clock stage estimated, and ``reg_clk``
17 ps, so the two clocks, balanced at the clock stage, stand 152 ps apart at SS. The worst setup
endpoints are tile inputs (``u_tile3/probe_valid``), the worst hold endpoint is
``flush_pulse_reg/D`` at the register block.

Cause. The tree builder puts the 108 clock gates on a tree of their own and the 509 registers
that no gate drives on another (``core_clk_regs``). Its leaves reach 200 um
(``clkbuf_leaf_22_core_clk_regs``) although the clustering diameter is 30 um. In the R08 tree,
measured the same way, that second tree spanned the band with two first-level nets of 19 and
23 loads (81 fF, up to 253 um wide), which also fed the eight record macros' leaf copies, and
between estimated and global-route wires the register arrivals moved by 39 to 226 ps and the
means of the gated branches by 61 to 158 ps (standard deviation 28 ps). No single wire estimate
gives the tree builder the right balance.

A lean repair pass at global route (one pass, setup on the worst endpoint) spent over an hour
on the hold misses and was stopped. The route stage now takes the top from global to detailed
route without repair; the misses are the clock tree's and are listed for the next pass.

Detailed route and finish
-------------------------

The detailed router started from 22,480 violations and reached none after its passes; the route
stage took 4,539 s (75 minutes) at four threads, peak memory 10.3 GB. No antenna violation is
reported, since the kit's technology LEF holds no antenna rules. On the extracted wires
(``7_route.spef``)::

    core_clk ss: mean arrival 900.9 ps, spread 327.2 ps, 480 port registers within 167.5 ps
    reg_clk ss: mean arrival 725.8 ps, spread 13.6 ps, 480 port registers within 9.2 ps
    ss: setup worst slack -333.7, TNS -162427.0; hold worst slack -238.7, TNS -166476.2 (ps)
    ff: setup worst slack -77.0, TNS -77.0; hold worst slack -257.8, TNS -210517.7 (ps)

The global route's clock arrivals were within 5 ps of the extracted ones, so global-route wires
are the estimate to build the top's tree on. The worst hold path runs from ``flush_request_reg``
(``reg_clk``) to ``flush_pulse_reg`` (``core_clk``): at FF the launch clock arrives at 397.7 ps
and the capture clock at 785.3 ps, 197 ps after the ``core_clk`` mean (588.2 ps). Its leaf,
``clknet_leaf_0_core_clk_regs``, drives 20 registers from x = 61 to 117 um beside the register
block. The next are the register block's configuration copies (``control_idle_limit`` to
``config_idle_limit``, -254.4 ps). The worst setup path (-333.7 ps) launches from
``u_slice3.slot_valid[2]_reg`` with a clock of 1,047.7 ps and a clock slew of 488 ps at its pin,
and captures at ``probe_fp[197]_reg`` at 755.3 ps: 292 ps of the miss is clock skew. The
launching register hangs on ``clknet_leaf_22_core_clk_regs``, whose 20 registers spread from
x = 271 to 471 um. 445 pins exceed the 320 ps slew limit at SS, the worst 1,109 ps on
``place7468/A``. In the picture
(``pictures/dedup_top_final.png``) wires from the band detour down over the middle tiles on M6
and M7 below the record macros. Fill added 572,467 filler cells (87 s), and the GDS was streamed
with the tile's GDS merged. The first stream-out stopped on a second ``dedup_tile`` macro, read
from the scan stage's port LEF beside the DEF, since KLayout reads every LEF in the DEF's folder
by default; the top's technology file now turns that off.

Balance on global-route wires (trial)
-------------------------------------

A trial clock stage in a scratch folder routes the tree globally after the tree builder, then
delays, from the root down, each branch whose latest register is early by whole BUFx4 cells
at its input, and measures again on a second global route:

==============================  ==========  ==========  ===============  ==================
Step (SS)                       Mean (ps)   Spread      Port registers   Buffers
==============================  ==========  ==========  ===============  ==================
After the tree builder          683.3       240.0       60.9
Target at the 99th percentile   762.3       154.5       64.1             284
Target at the latest register   799.3       164.9       64.6             292
==============================  ==========  ==========  ===============  ==================

On placement estimates of the R08 database the balance gave a 5 to 95 percentile band of 32 ps, but a second global
route does not route the clock nets as the first one did, and the spread stays at 155 to 165 ps.
On global-route wires the four tile pins, fed by arms of equal length, came at 452.4, 454.2,
509.0 and 487.1 ps (SS). Splitting the wide leaves into parts of 40 um, each with a copy of the
leaf buffer, made the spread worse (341 ps on estimated wires), because the copies load the wide
first-level nets further. The trial then pads the early tile arms (one buffer each for
``u_tile0`` and ``u_tile1``) and stopped when it read the tile pins' arrival again (no
``core_clk`` arrival at a tile pin after the padding), so its chain and repair steps have not
run. The trial is not in the flow. It suggests that the tree must be built on wires that the
router then keeps (clock nets routed first and held), that the ungated registers need leaves by
band column, and that the record macros' clocks should come off the first-level nets.

Sign-off
--------

The first full run (``signoff run signoff/dedup_top.toml``, 38 minutes at eight cores) ended
SIGNOFF FAIL with 21 checks passing, among them equiv, rtl, gatesim, bench, coverage, mutants,
routing, LVS (the GDS's metal traced to the cells' pins, the tiles not checked inside), power,
grid, parasitics, corners, sdc, constrained and exceptions. Two failures were in the
configuration and are mended there:

* crossings: 980 crossings between ``core_clk`` and ``reg_clk``, which the requirements make
  synchronous (the register clock is divided from the core clock). The configuration now names
  the two as related clocks and lists the two reset synchronizers.
* structure: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant, and address bits [1:0]
  and ``s_axil_wdata[31:16]`` are unread, as the interface specification states (AXI4-Lite and
  register map). They are listed under ``[[allow]]``.

The rest is listed in ``signoff/pending``:

=============  ====================================================================================
Check          Figure
=============  ====================================================================================
slack          setup -333.7 ps at SS on 1,763 of 20,444 endpoints; hold -257.8 ps at FF on 3,201
electrical     445 pins over the 320 ps slew limit at SS (worst 1,109 ps), one over capacitance
clocks         port registers up to 136.3 ps from the ``core_clk`` mean; clock slew 471.4 ps at TT
ir             VDD 6.04%, VSS 8.71% (limit 2.0%), worst at the record macros
drc            360 M6.W.2 and 44 V7.M7.EN.1 markers at the power grid's M5 to M8 via stacks
levels         the tile's own run is OPEN
=============  ====================================================================================

The M6.W.2 markers stand where the band's M8 strap at y = 168.48 um crosses the M5 straps
(every 5.4 um from x = 200.67 um), that is at the power grid's via stacks from M5 to M8. The
geometry of those stacks was not read back, so which of their shapes is too wide is not known. The IR drop is 42 to 61 mV at the eight record macros and 50 to 54 mV at the
tiles' centres, each tile counted with its own run's 25.45 mW. Sign-off's power for the top is
156.43 mW, with 579,070 um of wire and a cell area of 6,513.5 um2 as sign-off counts it.

The second full run, with the mended configuration, ended SIGNOFF OPEN: 23 checks pass, among
them crossings (4 items) and structure (7), and ir, drc, slack, clocks, electrical and levels
are open. Its coverage is 100% of lines and 99.6% of branches (239 of 240, the missed branch
in ``rtl/reset_sync.v``), and 29 of 30 mutants are caught (all 20 control mutants). Its
figures were written to ``runs/signoff.csv`` by that run and stood there until R38, which took
them out as figures of RTL and scripts long replaced.

Own checks
----------

``make -k final-checks`` on both sign-off runs' netlists and parasitics:

* Scan shift passes through the eight chains of each level (the top's chains hold 2,587 to
  2,592 flops, each threading the tiles' chains).
* Four-state reset check: the RTL view passes; the synthesized netlists fail on nine outputs, the
  X-pessimism artefact already listed in ``signoff/pending``.
* Figures: the top has 42,620 cells as routed (0.8% SLVT), the engine 125,264 (1.20 of the
  planned 104,000, 3.1% SLVT), 24 SRAMs; ``core_clk`` insertion 764.7 to 1,091.9 ps at SS.
* Flat timing over both levels (125,288 cells, every copy of the tile with its own SPEF) fails
  in every mode and corner. The tiles' input budgets are over at every tile (probe inputs up to
  644.5 ps against 300 ps). The first run stopped at its first failing corner; the target now
  runs every mode and corner and fails at the end.

  ======  ======  ===========  ===========
  Mode    Corner  Setup (ps)   Hold (ps)
  ======  ======  ===========  ===========
  func    SS      -670.6       -267.6
  func    FF      -457.9       -257.8
  shift   SS      +6,161.6     -267.6
  shift   FF      +6,428.3     -237.8
  ======  ======  ===========  ===========

  The top alone reads -333.7 ps of setup and -238.7 ps of hold at SS, since the flat run also
  sees the tiles' own misses and the top's clock against each tile's registers.

What did not run here: ECO, and any repair after the clock stage. The B0 outline has not been
built.
