Bahada-DDE integration notes
============================

``dedup_top`` is a hard block of 498.312 x 201.690 um in A0 and
498.312 x 185.220 um in B0. It holds four placements of the partition
``dedup_tile`` (113.40 x 156.06 um in A0, 113.40 x 139.59 um in B0). The two
revisions differ only in height, because B0 gives a strip of 16.47 um at the
north edge to the compression engine. Every pin on the south, east and west
edges of the top is identical in both, in position and layer, and the north
edge carries no pins. The block routes on M1 to M7 and uses M8 and M9 for its
power mesh.

Hand-off views
--------------

``make views`` writes the views of both revisions into ``build/views/a0/`` and
``build/views/b0/``, one folder for each level. Each view is written from the
level's final routed database.

=================  ==================================  ======================================
View               Files                               Use
=================  ==================================  ======================================
Top layout         ``dedup_top.gds``                   Merged into the SoC layout, with the
                                                       tiles' layout inside
Tile layout        ``dedup_tile.gds``                  Merged into the top's layout
Netlist            ``dedup_top.v``, ``dedup_tile.v``   Simulation, equivalence and timing. The
                                                       top instantiates the tile, so both are
                                                       read together.
Physical netlist   ``LEVEL.physical.v``                LVS, with fill and tap cells and the
                                                       supply pins of every cell
Abstract           ``dedup_tile.lef``                  The top's floorplan, placement and
                                                       routing
Timing model       ``dedup_tile_CORNER.lib``           The top's timing, one model for each of
                                                       SS, TT and FF
Parasitics         ``LEVEL_CORNER.spef``               Timing of the block from its netlists
Constraints        ``LEVEL.func.sdc``,                 Functional and scan shift mode
                   ``LEVEL.shift.sdc``
=================  ==================================  ======================================

The top's own flow reads the tile's abstract and models from the tile's build
folder (``views/``), together with a mean clock arrival for each corner
(see Clocks).

Notes on the views:

* Each timing model is written in a session that holds one corner only. With
  several corners loaded, the fast model takes the slow clock-to-output and
  hides hold misses at the top.
* The models are written from a copy of the functional SDC without the driving
  cell on ``core_clk``, because the timing model would otherwise count that
  cell's delay into every arc. Their clock arcs therefore start at the tile's
  ``core_clk`` pin.
* The kit's extraction rules hold one RC corner, so the three SPEF files of a
  level are the same extraction.
* The SDC files are written as the constraints are read on the extracted
  layout. They need no script of ours, and each port delay names a reference
  register near the mean clock arrival (``-reference_pin``). They fit only the
  netlist of the same revision. Read with the A0 netlists and SPEF, they
  reproduce sign-off's slack at SS: -670.7 ps setup and +5.7 ps hold for the
  tile (run R07), -333.7 ps and -238.7 ps for the top (run R09).
* No abstract or timing model of ``dedup_top`` itself is delivered. The SoC
  places the block from its GDS and times it from its netlists, SPEF and SDC.

The full A0 hand-off set was last written from the R07 tile and the R09 top.
The R13 tiles of both revisions have their timing views and abstracts again
(``make views-tile``, ``make OUTLINE=B0 views-tile-b0``); the tops on the R11
netlist were being routed in R13, so the full sets were not rebuilt.

Clocks
------

The block has two functional clocks and no asynchronous ones.

==========  ==========  ===========================================================
Port        Frequency   Source
==========  ==========  ===========================================================
core_clk    1.0 GHz     SoC core clock
reg_clk     500 MHz     Divided from ``core_clk`` by the SoC
==========  ==========  ===========================================================

The rising edges of ``reg_clk`` must coincide with every second rising edge of
``core_clk`` at the ports, because paths between the two clocks are timed with
one core period. The skew between the two ports must be at most 20 ps. The
block's SDC adds that skew to the setup and hold uncertainty between the
clocks (50 ps setup, 28 ps hold).

The port budgets below count from the mean clock arrival at the block's port
registers, not from the clock port. The SoC must therefore balance the flops
that drive or capture our ports against the block's insertion delay from
``core_clk`` and from ``reg_clk``. On the extracted wires of run R09 the mean
arrival at the registers is 900.9 ps (SS) and 588.2 ps (FF) on ``core_clk``
and 725.8 ps (SS) and 424.2 ps (FF) on ``reg_clk``. These are the flow's
figures. The top's clock tree is still to be rebuilt, because ``core_clk``
spreads over 327 ps on routed wires, so they will move.

Inside the block, each tile receives ``core_clk`` at one pin on its west edge
(M4). A tile's registers are clocked later than that pin by the tile's own mean
arrival, which the views record for each corner. The top's tree drives each
tile pin early by that amount, so that the tile's registers meet the top's.

==========  ============================  ============================
Corner      A0 tile mean arrival from     B0 tile mean arrival from
            its pin (ps)                  its pin (ps)
==========  ============================  ============================
SS          367.2                         355.9
TT          280.8                         271.9
FF          232.4                         224.9
==========  ============================  ============================

These come from the views of the R13 tiles (``make views-tile`` and
``make OUTLINE=B0 views-tile-b0``); the R07 tile read 294.9, 227.5 and
189.8 ps. In shift mode the SoC applies
the scan clock (100 MHz) at both ``core_clk`` and ``reg_clk``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released asynchronously, since the block synchronizes both edges of each
inside. Their minimum lengths are given in the interface specification
(section Resets). They need no sequencing and may be asserted and released in
any order. ``reg_rst_n`` is the reset of the AXI4-Lite interface, and the
AXI4-Lite master should be reset with it. Inside the block, each tile's
``core_rst_n`` comes from a top register and is timed like data.

After a core reset every slice clears its index, which takes 256 cycles. The
lanes hold ``tready`` low until every slice has finished, and
``STATUS.ready`` then reads 1.

What the host sees:

* ``tready`` falls within the window given in the interface specification
  (section Resets) and stays low through the reset and the clear.
* Blocks that were not complete are lost. A host that resumes a block in the
  middle produces a short block, which is discarded and counted as a frame
  error. Hosts should resend whole blocks.

What the metadata engine sees:

* A record that is offered is withdrawn, and records and inserts in flight are
  lost, with any open extent. Blocks before the reset may therefore have no
  record.
* The index is empty after the clear, so earlier inserts must be sent again if
  later blocks are to hit them.
* ``md_ins_ready`` stays low through the reset and the clear, and inserts may
  be sent again once it rises.

A register reset alone returns ``CONTROL`` and ``IDLE_LIMIT`` to their reset
values and drops an AXI4-Lite transaction in progress. The lanes and the
metadata ports keep running.

Port timing
-----------

All delays are in ns, relative to the mean clock arrival at the block's port
registers. The minimum delay of every port is 0. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

===================  ========  ==========  ===========  ===================================
Ports                Clock     Input max   Output max   Note
===================  ========  ==========  ===========  ===================================
``sN_axis_*``        core_clk  0.40        0.45         Four lanes, ``tready`` is the output
``md_*``             core_clk  0.65        0.65         No flop on the SoC route
``s_axil_*``         reg_clk   0.90        0.90
every port, shift    scan_clk  3.0         3.0          Scan clock of 10 ns
===================  ========  ==========  ===========  ===================================

The metadata engine sits beyond the crypto block, and the SoC route between
them has no flop. The block leaves itself 350 ps in each direction of that
port. ``md_rec_ready`` is used inside without a register, so it must meet its
0.65 ns input delay like any other input.

Pins
----

============  ================================================================
Edge          Pins
============  ================================================================
South         The four lanes in lane order from west to east, each below its tile
East          Record port and insert port
West          AXI4-Lite, clocks, resets and test
North         None
============  ================================================================

Lane pins are on M3 and M5. The east and west pins are on M4 and M6 and lie
between y = 160 and 182.05 um, below the B0 north edge at 183.94 um, so they
fit both revisions. Their offsets are set by the pin scripts and derived in the
specification (section Floorplan).

``make check-pins-tile`` and ``make check-pins-top`` compare the A0 and B0
final layouts of a level. Every signal pin must keep its name, layer and
shapes, measured from the die's south-west corner. Supply pins are the grid's
straps, which follow the outline, and are not compared. At the tile, the pins
found on the north edge are the crossbar pins. They must stay on the north
edge, and their old and new places are listed in the report without a
judgement. At the top, every pin is compared and the north edge must carry
none. The reports are written to ``build/pins/``.

So far the comparison has run on A0 against itself, where both levels pass
(680 signal pins of the tile, 349 of them on the north edge, and 1,602 of the
top). A copy with one south pin moved by 0.576 um fails at each level.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are brought in on
the M9 straps of the top's M8 and M9 mesh. We analyse static IR drop with a
source on the M9 straps every 50 um for each rail, staggered between the
rails. The SoC's bumps must feed the block at least that densely. B0 is fed at
the same bumps, since they do not move with the north edge.

The 3% drop per rail of the requirement is shared between the levels, because
their drops add. The top is allowed 2.0% and each tile 1.0%. The analysis adds
2 mW for each of the 16 way macros and 0.5 mW for each of the 8 record macros
to the power that their Liberty views give them.

=============  ===========  ==============================  =====
Level          Power (mW)   Static IR drop                  Run
=============  ===========  ==============================  =====
Tile           25.45        1.21% (VSS), limit 1.0%         R07
Top, 4 tiles   156.43       6.04% VDD, 8.71% VSS, limit 2%  R09
=============  ===========  ==============================  =====

Both drops are over their share and are still open. Of the
top's power, 149.97 mW is counted in the macros, mostly the clock energy that
the kit's macro models charge on every edge.

Estimates
---------

The way macros (``fakeram_256x128``) and the record macros
(``fakeregfile_64x64``) have only a typical Liberty view, which we time at SS
and FF with a derate of 10%. The following figures rest on those views and are
estimates:

* Setup and hold slack of every path that starts or ends at a macro pin, at
  both levels. The tile's worst path (way read data to ``res_pba``) is one.
* The tile's timing models, where an arc ends at a way macro. The probe inputs
  (``probe_valid``, ``probe_fp``) reach the macros' pins within the cycle.
* Power and IR drop at both levels, including the tile power that the top
  counts for each instance.

Test
----

The block is fully scanned, with eight chains at each level. Top chain k
enters at ``scan_in[k]``, passes through ``u_tile0`` to ``u_tile3`` in that
order, then through the top's own flops, and leaves at ``scan_out[k]``.

===========  =========================================================
Chain        Flops after scan insertion, ``QUEUE_DEPTH`` 8
===========  =========================================================
Tile         369 or 370
Top          2,587 to 2,592, the four tile chains and 1,111 or 1,112 top flops
===========  =========================================================

A full load of the longest chain takes 2,592 cycles of the scan clock, or
25.9 us.

==========  ===============  ==============
Port        Functional mode  Shift mode
==========  ===============  ==============
scan_en     0                1
test_mode   0                1
==========  ===============  ==============

Every clock gate takes ``scan_en`` on its test enable, so the gated clocks run
during shift. ``test_mode`` bypasses the reset synchronizers, so in test the
resets act straight from their ports. The sign-off times two modes, functional
and shift.
