Bahada-DDE integration notes
============================

``dedup_top`` is a hard block of 498.312 x 200.340 um in A0 and
498.312 x 183.94 um in B0. The two revisions differ only in the height, because
B0 gives a strip of 16.40 um at the north edge to the compression engine.
Every pin on the south, east and west edges is identical in both, in position
and layer, and the north edge carries no pins. The block routes on M1 to M7 and uses M8 and M9 for its power
mesh.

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
clocks.

The port budgets below count from the mean clock arrival at the block's port
registers, not from the clock port. The SoC must therefore balance the flops
that drive or capture our ports against the block's insertion delay from
``core_clk`` and from ``reg_clk``. The top's trees are delayed on purpose so
that they meet the tiles' own latency, and the flow's figures after the clock
tree (run R08, estimated wires) put the mean arrival at the registers at about
707 ps (SS) and 432 ps (FF) on ``core_clk`` and 728 ps (SS) and 427 ps (FF) on
``reg_clk``. Sign-off's figures will replace these once the top is routed.

In shift mode the SoC applies the scan clock (100 MHz) at both ``core_clk``
and ``reg_clk``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released asynchronously, since the block synchronizes both edges of each
inside. Their minimum lengths are given in the interface specification
(section Resets). They need no sequencing and may be asserted and released in
any order. ``reg_rst_n`` is the reset of the AXI4-Lite interface, and the
AXI4-Lite master should be reset with it.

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
fit both revisions. The exact offsets are set by the pin scripts and given in
the block's LEF. Their derivation is in the specification (section
Floorplan).

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are brought in on
the M9 straps of the top's M8 and M9 mesh. We analyse static IR drop with a
source on the M9 straps every 50 um for each rail, staggered between the
rails. The SoC's bumps must feed the block at least that densely.

The block takes 2.0% of the supply for the drop of its top level and 1.0% for
the drop inside each tile, which together keep within the 3% per rail of the
requirement. The analysis counts 2 mW for each of the 16 way macros and
0.5 mW for each of the 8 record macros at full rate. The block's total power
at full rate is not yet measured. No power run has been made, and it will use
the activity of the ``workload`` run.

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
