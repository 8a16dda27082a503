R06: tile clock tree and first global route
===========================================

The placed tile (R02) was taken through clock tree synthesis, setup and hold repair with the SS and
FF corners loaded, hold repair in shift mode, and global routing with timing repair. The first route attempt was stopped at global
routing, because timing was far from met. The second reached detailed routing.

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
follows each repair pass with a full route, which brought setup to -1.4 ps at global route.

The worst endpoints in the first repair pass were the way macros' write-data pins
(``u_way1.u_ram/wd_in[41]``): the queue head's 118-bit word fans out to all four macros, which span
the tile's width. Detailed routing then finished with no router violations (0 after the eighth iteration, 1,803 s
for the whole route stage, 5.9 GB peak). The final stage added fill in the threshold voltage of each
gap's neighbours and wrote the database, DEF and GDS. With the routed wires::

    core_clk ss: mean arrival 305.6 ps, spread 74.2 ps, 1505 port registers within 36.2 ps
    ss: setup worst slack -81.7, TNS -1279.2; hold worst slack 15.2, TNS 0.0 (ps)
    ff: setup worst slack 201.6, TNS 0.0; hold worst slack -5.3, TNS -5.3 (ps)

=====================  ================  =============  =============
Point                  SS setup (ps)     SS TNS (ps)    FF hold (ps)
=====================  ================  =============  =============
Global route, repair   -1.4              -1.4           +6.7
Detailed route         -81.7             -1,279         -5.3
=====================  ================  =============  =============

These are the flow's figures, not sign-off's. The tile's first full sign-off run, the ECO stage for
the remaining setup and hold misses, and a diagnosis of the 80 ps lost between global and detailed
routing are still to come. Port registers at SS lie within 36.2 ps of the mean, over the 30 ps that
sign-off allows at ASAP7 when 5% of the period does not apply.

Also seen: the kit's FF library of the RVT SIMPLE cells is the 250407 release, whose XOR2, XNOR2
and HAxp5 arcs differ from the SS library (STA-1111), so FF timing of those cells in two-corner
sessions is suspect.
