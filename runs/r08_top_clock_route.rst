R08: top clock tree and route
=============================

The top was synthesized again without state-machine recoding (31,936 cells), scan-inserted and
placed with the views of the R06 tile: 35,751 cells at placement, +0.9 ps of setup at SS with ideal
clocks. The clock stage then built the top's trees with the tiles and record macros taken off the
clock nets, and fed the tiles from a branch of their own.

Tile latency
------------

A tile's registers sit about 300 ps (SS) behind its ``core_clk`` pin, and the tile's port budgets
count from that mean. The top's registers must therefore be clocked later than the tile pins by
the tile's own mean arrival. The stage measures the tile pins' arrival, adds the mean arrival that
the tile's views stage writes for each corner, and delays each register tree behind its port buffer
with a chain of BUFx4 cells until the misses at SS and FF balance.

The first tile branch had one buffer on each arm, with wires of up to 190 um. It balanced at SS on
estimated wires, but the same tree timed with the platform's wire estimate put the tile pins 183 ps
later and the registers only 59 ps later, and the first global route showed 134 ps of hold misses
at FF across the tile inputs (TNS -138 ns). Every arm is now repeated at most 40 um apart:

===========  ==================  ============  ===========  ==================================
Corner       Tile pins (ps)      Tile mean     Target       Register mean (ps)
===========  ==================  ============  ===========  ==================================
SS           391.9 to 394.3      304.2         697.3        core_clk 707.3 (8 delay buffers)
FF           247.6 to 249.4      193.0         441.6        core_clk 431.8, reg_clk 426.6
===========  ==================  ============  ===========  ==================================

``reg_clk`` took 24 delay buffers and arrives at 728.1 ps at SS. The tile means here are from the
R06 tile's views. The R07 tile's own run writes 299.6 ps (SS), 232.2 ps (TT) and 194.4 ps (FF).

Tree spread
-----------

``core_clk`` spreads over 158.6 ps at SS, and its port registers lie up to 86.1 ps from the mean
(``u_reset.u_core_sync.u_sync.first_stage_reg``), against a sign-off bound of 50 ps. Gated
registers arrive between 584 and 678 ps and the free ones between 589 and 721 ps, so the spread is
inside the gated branches as much as between them. The tile had the same problem and came to 36 ps
once each clock gate was copied for each region that holds its registers. The top needs the same
treatment by lane column. ``reg_clk`` spreads over 14.0 ps.

After repair at the clock tree stage::

    ss: setup worst slack -53.9, TNS -333.4; hold worst slack -71.2, TNS -597.6 (ps)
    ff: setup worst slack 105.3, TNS 0.0; hold worst slack -107.7, TNS -9544.5 (ps)

The remaining hold misses are scan links between the two clock domains (``u_reg`` into the core
reset synchronizer's first stage, whose SI arc is live in functional mode) and the record macros'
write pins, whose clock comes from a late leaf buffer.

Global route
------------

With the repeated branch, global route took about 25 minutes and gave -393.9 ps of setup at SS
and -227.8 ps of hold at FF (TNS -70 ns). A second start of the same stage on the same database
gave -330.9 ps and -229.0 ps, so the global route does not repeat exactly here. Which paths carry
those hold misses was not analysed.
The full repair that followed had not finished its first pass
after an hour and was stopped. The route stage now runs one repair pass for the top and repairs
setup on the worst paths only.

An early sign-off run on the top's clock-tree database, with the R07 tile's views
(``signoff run signoff/dedup_top.toml --early build/dedup_top/6_cts.odb``), passes lock,
placement, exceptions, constrained (19 items) and sdc, over 41,252 timed endpoints. Detailed
routing, GDS and the top's full sign-off run have not been done, so none of the top's layout,
timing, power or IR checks has run.
