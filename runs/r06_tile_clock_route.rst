R06: tile clock tree and first global route
===========================================

The placed tile (R02) was taken through clock tree synthesis, setup and hold repair with the SS and
FF corners loaded, hold repair in shift mode, and global routing with timing repair. Detailed
routing was not started, because timing after global routing is far from met.

Clock tree
----------

The tree is built from the west-edge ``core_clk`` pin, with clock wires estimated on M5 and the way
macros' clock pins on the register tree. After repair (``6_1_cts``, then ``6_cts`` for shift-mode
hold)::

    core_clk ss: mean arrival 282.7 ps, spread 36.6 ps, 1505 port registers within 15.1 ps
    core_clk ff: mean arrival 175.5 ps, spread 29.3 ps, 1505 port registers within 12.2 ps
    ss: setup worst slack 0.3, TNS 0.0; hold worst slack 19.3, TNS 0.0 (ps)
    ff: setup worst slack 221.5, TNS 0.0; hold worst slack 3.6, TNS 0.0 (ps)

Functional hold repair inserted 1,151 buffers, mostly on scan links (the SI pin's hold at FF), and
shift-mode repair two more. The tile then holds 20,825 cells (LVT 4,554, RVT 16,165, SLVT 106, 0.5%).

Global route
------------

A trial global route of the placed tile had overflowed about 108 gcells by one track, all
horizontal over the middle macro pair where only M5 is free. With the changes in the route stage
the route completed, but timing with the routed wires fell far below the placement estimate:

=====================  ================  =============  =============
Point                  SS setup (ps)     SS TNS (ps)    FF hold (ps)
=====================  ================  =============  =============
After the clock tree   +0.3              0              +3.6
After global route     -369.7            -44,028        -9.6
After repair           -307.4            -2,262         +4.1
=====================  ================  =============  =============

Part of the loss came from the repair itself: repair places its buffers on straight estimates,
detailed placement moves those that land on a macro, and the incremental router then detoured the
changed nets. A full route of the same placement gave about -50 ps. The route stage therefore
follows each repair pass with a full route. Its result has not been measured yet.

The worst endpoints in the first repair pass were the way macros' write-data pins
(``u_way1.u_ram/wd_in[41]``): the queue head's 118-bit word fans out to all four macros, which span
the tile's width. The full diagnosis is not done. Detailed routing, fill, the GDS, the tile's
views and the first full sign-off run are not run yet. The routing stage also stopped on a
deprecated option of the detailed router (DRT-0509), which must be changed to
``set_routing_layers`` before it runs.

Also seen: the kit's FF library of the RVT SIMPLE cells is the 250407 release, whose XOR2, XNOR2
and HAxp5 arcs differ from the SS library (STA-1111), so FF timing of those cells in two-corner
sessions is suspect.
