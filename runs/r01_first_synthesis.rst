R01: first synthesis and the queue depth
========================================

We synthesized both levels at full size from the first RTL (Yosys, flat, LVT and RVT at SS,
Kogge-Stone adders, the flow's delay script for ABC) and counted cells before scan. The tile was
synthesized at several values of ``QUEUE_DEPTH``. The top was synthesized with the tile as a black
box.

=============  ========  ========  ========  ========  ========  ========
QUEUE_DEPTH    8         10        12        13        14        16
=============  ========  ========  ========  ========  ========  ========
Tile cells     18,061    19,456    21,270    22,296    22,900    25,041
=============  ========  ========  ========  ========  ========  ========

The top's own logic came to 32,313 cells, against a plan estimate of 16,000. Most of it is state
that the specification fixes: 28 counters of 32 bits, four reorder buffers and coalescers, the
sixteen crossbar slots, the east output buffer and the register read multiplexer. We kept it.

Depth 13 comes nearest 22,000 cells a tile but gives 121,497 cells in all. Depth 8 gives 104,557 in
all, nearest the engine's 104,000, and is a power of two. We set ``QUEUE_DEPTH`` to 8. A later
Murphi run showed that the queue does fill under a stream of inserts at this depth, so every entry
serves the function.

After the depth change and the arbiter change of R02 the flow gave:

=====  ======  =====  ===========  =====  =====
Level  Cells   Flops  Clock gates  LVT    RVT
=====  ======  =====  ===========  =====  =====
Tile   18,252  2,956  25           5,208  13,040
Top    32,490  8,892  108          13,338 19,140
=====  ======  =====  ===========  =====  =====

The top figure includes the four tiles and eight record macros as 12 cells.

Synthesis timing with ideal clocks and no wires showed one near miss: ``probe_soon`` (400 ps input
budget) reached the way macros' ``addr_in`` with 0.5 ps to spare through about ten gates. The slice
arbiter was changed to prepare both outcomes of an access and let ``probe_soon`` pick at the macro
pins. The tile's behaviour was unchanged (the slice unit test and the bench pass).
