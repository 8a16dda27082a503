Bahada-DDE specification
========================

Bahada-DDE is the inline block-deduplication engine of the array controller.
Four host lanes, one per PCIe Gen5 x8 port, deliver write data as AXI4-Stream
beats of 256 bits in aligned 512-byte blocks. Every block is folded into a
64-bit CRC-64/ECMA-182 fingerprint, which is looked up in one of four index
slices. The metadata engine gets either an extent reference, which covers a run
of duplicate blocks with contiguous addresses, or a new-block record. A hit is
a candidate only, and the metadata engine byte-compares before it commits.
Once a new block has a physical address the metadata engine inserts its
fingerprint, so later copies of the block hit.

Each lane takes one block every 16 cycles at 1.0 GHz, so the engine handles
250 M blocks/s. It is built in ASAP7 as two levels. The partition
``dedup_tile`` holds one lane's fingerprint unit and one index slice and is
placed four times (``u_tile0`` to ``u_tile3``, west to east, tile n holding
lane n and slice n). The top ``dedup_top`` holds the crossbars, the reorder
buffers, the coalescers, the record queues and the register block.

What is seen at the ports and registers is given in the interface
specification (Bahada-DDE interface), and what the SoC must provide in the
integration notes (Bahada-DDE integration notes). The faults found in the
first plan and their fixes are listed in the design review (Bahada-DDE design
review).

Units
-----

Tile
~~~~

====================  ==============================================================
Unit                  Function
====================  ==============================================================
Lane ingest           Beat register, beat count, framing, ``in_tready`` from a flop
Fingerprint           CRC data term of each beat, then the 64-bit state fold
Descriptor register   Fingerprint, LBA and sequence number at the north pins
Slice arbiter         One read or write of the four way macros each cycle
Decide stage          Hit, way and PBA from the merged bucket
Insert stages         Way choice and the update of the pending queue
Pending queue         ``QUEUE_DEPTH`` updates not yet written to the way macros
Insert buffer         Eight inserts from the top, with ``ins_ready``
Table clear           Writes every bucket invalid after core reset
Way macros            ``u_way0`` to ``u_way3``, one ``way_ram`` each
====================  ==============================================================

Top
~~~

====================  ==============================================================
Unit                  Function
====================  ==============================================================
Probe crossbar        Slots above each slice, a round-robin arbiter and the probe register
Result crossbar       Results back to the lane of each probe
Insert router         ``md_ins`` skid buffer and routing of inserts to their slice
Reorder buffer        Four entries per lane, results back into block order
Coalescer             One open extent per lane, records into the record queue
Record queue          64 records per lane in two ``record_ram`` macros
Record arbiter        Credits, round-robin grant and the east output buffer
Record port           ``md_rec`` output register
Counters              Event counters and round-trip maxima on ``core_clk``
Register block        AXI4-Lite slave on ``reg_clk``, control and command pulses
Reset pipeline        ``reset_sync`` for each reset and ``core_rst_pipe``
====================  ==============================================================

Memories
~~~~~~~~

====================  =====  ===============  ======  ===================================
Macro                 Count  Size (um)        Ports   Use
====================  =====  ===============  ======  ===================================
fakeram_256x128       16     16.72 x 84.0     1RW     One way of one slice, in ``way_ram``
fakeregfile_64x64     8      8.36 x 28.0      1R1W    Two per lane, record queue, in ``record_ram``
====================  =====  ===============  ======  ===================================

We simulate both macros with our own models. The kit's model of
``fakeram_256x128`` ORs every write into the old word, which would leave a
stale tag behind after an eviction and keep the table clear from clearing a
valid bit. The kit's model of ``fakeregfile_64x64`` has other pin names. Our
models overwrite the addressed word and give unknown read data in a cycle
without a read. Macro contents are not reset, and read data are used only in
the cycle after the read. The ``record_ram`` wrapper ties the write mask high.

Probe pipeline
--------------

The round trip counts core edges from the edge that accepts a block's last
beat in tile i to the edge that writes its result into the reorder buffer of
lane i. The slice that owns the fingerprint is in tile j.

====  ==========================  ===============================================
Edge  Place                       Registered
====  ==========================  ===============================================
0     tile i, south               Last beat
1     tile i                      CRC data term of the last beat
2     tile i                      Fingerprint (state fold)
3     tile i, north pins          Descriptor
4     top, above tile j and i     Slot of lane i for slice j, reorder buffer entry
5     top, above tile j           Probe register, after arbitration
6     tile j, way macros          Bucket read of the four ways
7     tile j, north pins          Decision, which is the result register
8     top, above tile i           Result crossbar register
9     top, above tile i           Result in the reorder buffer entry
====  ==========================  ===============================================

The round trip is 9 without contention, against the limit of 11. A probe that
waits for its slice adds one edge for every cycle of wait, at most 3.

Every tile output is driven by a flop, and every top signal between tiles
passes exactly one top register, placed near the receiving tile. The slot
registers above tile j receive descriptors from every tile, and the result
registers above tile i receive results from every tile. These are the long hops
of the crossbar (see `Crossbar hop`_).

Fingerprint unit
----------------

The fingerprint is defined in the interface specification (section
Fingerprint). The tile computes it in two stages so that only the state fold is
in the loop. At the edge after a beat is accepted, the data term D of the beat
is registered, which is the CRC of its 256 bits from a zero state. At the next
edge the state becomes F(state) XOR D, where F advances the state by 256 bits.
The state is taken as zero on the first beat of a block, and after the last
beat it holds the fingerprint. The descriptor register at the north pins then
holds ``desc_valid`` (a one-cycle pulse, without handshake), ``desc_fp``,
``desc_lba`` and ``desc_seq``, which counts the lane's descriptors modulo 4
from reset.

The fold is a dense XOR cloud and is expected to crowd the lower layers. It is
placed in the southern part of the tile next to the ingest pins.

Slice
-----

Each slice holds 256 buckets of four ways in the way macros ``u_way0`` to
``u_way3``. All four are read together at one bucket address.

Table entry
~~~~~~~~~~~

==========  =====  =====================================================
Bits        Width  Field
==========  =====  =====================================================
[127]       1      valid
[126:73]    54     tag, fingerprint [61:8]
[72:25]     48     PBA
[24:9]      16     age, the slice's insert count when the entry was written
[8:0]       9      zero
==========  =====  =====================================================

A pending-queue entry holds the bucket (8 bits), the way (2 bits) and the
128-bit entry. The insert rule and the age comparison are given in the
interface specification (section Index behaviour).

Read arbitration
~~~~~~~~~~~~~~~~

At each edge the slice latches at most one operation on the way macros. In
order of priority these are:

#. a clear write of all four ways, only while the table is being cleared, and
   nothing else runs then,
#. a probe read of all four ways, which never waits,
#. an insert read of all four ways,
#. a drain write of one way from the pending queue.

In what follows, an operation latched at edge e is sampled by the macros at e.
Read data are valid in the cycle (e, e+1) and the decision is registered at
e + 1.

The top raises ``probe_soon`` in the cycle before a probe is presented, as the
OR of the four slot registers above the tile. Since the probe register loads
at edge k exactly when a slot holds a probe in the cycle before k,
``probe_soon`` in cycle c is 1 exactly when ``probe_valid`` is 1 in cycle
c + 1.

``probe_soon`` arrives late in the cycle, so the arbiter applies it last. It
prepares the macro enables, write enable and address for both values of
``probe_soon`` from its other inputs, and ``probe_soon`` only selects between
the two sets at the macro pins.

Insert spacing
~~~~~~~~~~~~~~

An insert read may be latched at edge e only when all of the following hold in
the cycle before e:

* no probe is presented,
* ``probe_soon`` is 0, so no probe read follows at e + 1,
* no insert read was latched at e - 1,
* the insert buffer is not empty,
* the queue occupancy, plus one if an insert is in stage I1, is below
  ``QUEUE_DEPTH``.

So the next read after an insert read is at e + 2 at the earliest, and every
read sees every update decided before it. A probe can follow a probe read at
the next edge, and an insert read can follow a probe read at the next edge.
The insert buffer pops its head at e + 1.

Decide stage
~~~~~~~~~~~~

For a read latched at edge e, the match vectors are computed in the arbitration
cycle (e-1, e). They hold one bit for each way and queue entry, set when the
entry is valid and holds the read's bucket and that way. The entry whose valid
bit clears at e, drained at e - 1, is left out, because the macro already holds
its word. The vectors are registered at e.

An entry allocated at edge e is missing from these vectors. Its bucket is
compared with the read's bucket in the same arbitration cycle, and the
registered result adds that entry, by its way and slot, in the decide cycle.
The merged view of a way is its matched queue entry if there is one, else the
macro's word. The merging rule below leaves at most one queue entry for each
bucket and way.

For a probe, the decide cycle compares the four merged tags with the probe's
tag, picks the lowest matching way (more than one cannot occur under the
insert rule) and selects its PBA. The result registers ``res_valid``,
``res_lane``, ``res_seq``, ``res_hit`` and ``res_pba`` (0 on a miss) are the
decision registers, at the north pins.

This is the critical path of the tile. The macro's output arrives about
240 ps into the cycle, and the cycle then holds only the merge with the
registered match vectors, the four tag compares, the hit priority and the PBA
select (see `Decide stage budget`_).

Insert stages and merging
~~~~~~~~~~~~~~~~~~~~~~~~~

For an insert read latched at e, stage I1 registers at e + 1 the merged valid
bits, the four tag compares, the four age distances (insert count minus age)
and the match vectors of the decide cycle. Stage I2 chooses the way in the
cycle (e+1, e+2) and writes the new entry {valid, tag, PBA, age = insert
count} into the queue at e + 2. When the registered match vector of the chosen
way names an entry, I2 merges into that entry in place. Otherwise it allocates
an entry at the tail. The insert count increments at e + 2, and ``ev_insert``
pulses, with ``ev_evict`` when the chosen way was valid with another tag.

I2 does not compare the queue again. The vector from the read cycle is still
correct at e + 2 for three reasons:

* it leaves out the entry freed at e,
* no drain is latched at e + 1 or e + 2, so every entry that it names is still
  valid when I2 writes, and no drain writes the macro at the edge of the merge,
* an entry allocated at e is added by the bypass, and none can be allocated at
  e + 1, because that needs an insert read at e - 1.

Drain
~~~~~

A drain write may be latched at edge e only when all of the following hold:

* no probe is presented in the cycle before e,
* no insert read is latched at e,
* no insert read was latched at e - 1 or e - 2,
* the head entry of the queue is valid.

It writes the head entry into its way at its bucket. The head pointer moves to
the next entry at e, so drains at successive edges take successive entries. The
entry's valid bit clears one edge later, at e + 1, and the entry counts against
the queue room until then. Entries drain in circular order, and a merge
changes an entry in place without moving it.

The hold-off of two edges after an insert read keeps the entries that the
insert may merge into, as described above. Drains therefore run only at edges
without a read and outside the hold-off. Each lane sends at most one probe
every 16 cycles, so probes leave most edges free. Inserts read at every second
edge hold off every drain, and the queue can then fill without any probe. The
queue room rule stops insert reads until drains have made room. Probes never
need queue space.

Visibility
~~~~~~~~~~

An update is visible to probes from the edge at which it enters the queue,
through the bypass for a read latched at that edge. It stays in the queue until
every read latched before its write has decided, and a read latched after its
write finds it in the macro. A probe therefore sees the bucket as if every
update decided before its read were already in the table.

A full queue stops insert reads and never probes. Inserts then collect in the
insert buffer (eight entries). ``ins_ready`` is a flop that is 1 while at least
five entries are free, and after it falls at most four more inserts arrive, so
the buffer cannot overflow.

Table clear
~~~~~~~~~~~

After core reset the slice writes the zero entry to all four ways of every
bucket, one bucket per cycle, for 256 cycles, and then raises ``clear_done``.
Nothing else runs during the clear. No insert arrives then, because the top
holds ``md_ins_ready`` low until every tile has raised ``clear_done``.

Top units
---------

Probe crossbar
~~~~~~~~~~~~~~

Above tile j there are four one-entry slots ``slot[j][i]``, one for each lane
i. At edge 4 a descriptor from tile i with fingerprint bits [63:62] = j is
written into ``slot[j][i]``. The slot is always free, because a lane sends at
most one descriptor every 16 cycles and a slot waits at most 3 cycles. A
round-robin arbiter for each slice loads the winner into the probe register at
edge 5 and sends it to tile j as ``probe_valid``, ``probe_fp[61:0]``,
``probe_lane`` and ``probe_seq``.

Result crossbar
~~~~~~~~~~~~~~~

Above tile i a result register loads, at edge 8, the one result among the four
tiles' results whose ``res_lane`` is i. At most one arrives in any cycle,
because each slice returns one result a cycle and each lane has at most one
probe in flight at a time.

Insert router
~~~~~~~~~~~~~

The inputs of ``md_ins`` are registered beside the pins, and ``md_ins_ready``
comes from a flop of a two-entry skid buffer. That flop is held at 0 until
every tile reports ``clear_done``, so the port never takes an insert while a
table is being cleared. The AND of the four flags is registered once in the band
and again at the east end, because a single hop from ``u_tile0`` to the east
end took about 800 ps of buffers (run R05).
The router at the east end sends
the head insert to slice j = fingerprint [63:62] when its registered copy of
tile j's ``ins_ready`` is 1. The insert passes the router's output register at
the east end and a hop register above tile j. A blocked head insert holds the
inserts behind it.

Reorder buffer
~~~~~~~~~~~~~~

Each lane has a reorder buffer of four entries, indexed by the sequence number.
An entry is allocated at edge 4 with the LBA, the fingerprint and a
timestamp, and the result is written at edge 9. Entries retire to the
coalescer in sequence order. The round trip of a block is the edge of its
result write minus the edge of its allocation, plus 4. The lane's maximum
since reset or counter clear is kept for ``LANE_RT_MAX``.

The top raises ``lane_stop`` to tile n when ``CONTROL.lane_stop[n]`` is 1,
when some tile has not finished its clear, when the reorder buffer holds two or
more entries, or when the record queue has fewer than 12 free entries. The tile
registers it once.

Coalescer
~~~~~~~~~

The coalescer applies the extent rules of the interface specification
(section Extents and records). It holds the open extent {LBA, PBA, count} in
registers, compares the next block's LBA and PBA with LBA + count and
PBA + count, and runs an idle counter against ``IDLE_LIMIT``. A block can make
two records (the closing extent and its own new-block record). The coalescer
writes one record per cycle and takes the next block only when the record
queue has room for two.

The flush pulse sets a pending flag. A block that reaches the coalescer in the
cycle of the pulse is taken first, and from the next cycle the pending flush
goes ahead of blocks. An expired idle time also closes the extent ahead of a
block that arrives in the same cycle.

Records are 128 bits, in the format of the interface specification (section
Record format).

Record queue and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's record queue holds 64 records in two ``record_ram`` macros, one
for each half of the record. Both macro clocks are ``core_clk``. Credit
counters at the east end count the records waiting in each queue. They are
raised by a registered pulse from the lane for each record written and lowered
by each grant. The arbiter grants one lane with credit per cycle in round-robin
order, and only while the east output buffer (four entries) has room for every
record in flight. The grant reads the lane's queue, the read data are
registered above the lane, and the record is captured into the output buffer
three cycles after the grant.

Record port
~~~~~~~~~~~

The output register {``md_rec_valid``, ``md_rec_lane``, ``md_rec_data``}
loads from the head of the output buffer when ``md_rec_valid`` is 0 or
``md_rec_ready`` is 1. ``md_rec_ready`` is used unregistered as this load
enable and as the pop of the buffer. It is the only input of the metadata
ports that reaches logic before a flop. A registered ready would need a second output stage to
avoid losing or repeating a record.

Counters and register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters and the round-trip maxima are ``core_clk`` flops. ``reg_clk``
rises only on every second core edge and would miss a one-cycle strobe. The
register block reads them over the one-period path between the clocks into its
read-data register. A ``COMMAND`` write sets a request in the ``reg_clk``
domain for one ``reg_clk`` cycle, and the core turns its rising edge into a
pulse of one core cycle. ``CONTROL`` and ``IDLE_LIMIT`` are ``reg_clk`` flops
that the core reads over the same path.

Clocks
------

======================  ========  ==========  ===================================
Clock                   Period    Mode        Ports
======================  ========  ==========  ===================================
``core_clk``            1.000 ns  func        ``core_clk``
``reg_clk``             2.000 ns  func        ``reg_clk``
``scan_clk``            10.0 ns   shift       ``core_clk`` and ``reg_clk``
======================  ========  ==========  ===================================

The SoC divides ``reg_clk`` from ``core_clk``. Their rising edges coincide at
the ports on every second core edge, so the SDC defines them as related clocks
and times paths between them with no exception. Paths in either direction get
one core period, which is the closest pair of edges. The AXI4-Lite ports are
timed against ``reg_clk``.

The skew between the two clock ports is an SoC requirement of at most 20 ps.
The SDC adds 20 ps to the setup and hold uncertainty of every path between the
two clocks, which gives 50 ps for setup and 28 ps for hold, in both modes.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of the tree is not taken from them. The tree must keep the
port registers within the skew bound of the sign-off timing check around that
mean. The insertion delay that the SoC must balance is given in the
integration notes.

The tile budgets count from the tile's own mean arrival, which lies about
300 ps (SS) behind its ``core_clk`` pin. At the top the tile pins are therefore
fed by a branch of their own, a two-level tree of equal arms from the port
buffer, and each register tree of the top is delayed behind its port buffer by
a chain of buffers until its mean arrival at SS equals the tile pins' arrival
plus the tile's mean arrival. The tile's mean arrival at each corner is
written beside its timing model. The record macros' clock pins are taken off
the tree before it is built and fed from copies of the nearest leaf buffers,
as the way macros are inside the tile.

In ``shift`` mode ``scan_clk`` runs at 100 MHz on both clock ports, with
``scan_en`` and ``test_mode`` at 1. Every clock gate is a ``clock_gate``
wrapper of ``ICGx1_ASAP7_75t_L`` with its test enable driven by ``scan_en``.
Scan ports are declared in the RTL at both levels, with eight chains each. The
top threads chain k through ``u_tile0`` to ``u_tile3`` and then through its
own flops to ``scan_out[k]``.

Resets
------

Both resets are asynchronous at the ports and active low. No ASAP7 scan flop
has an asynchronous reset, so every flop resets synchronously. Each raw reset
is sampled, for its assertion and its release, by the two plain flops of a
``sync_2ff`` inside a ``reset_sync`` wrapper on its own clock.
``test_mode`` bypasses the synchronizer. There is no asynchronous path from a
reset to any output.

The synchronized core reset passes one more register at the top,
``core_rst_pipe``, and reaches the tiles as their ``core_rst_n`` pin. Each tile
registers it once more in its reset register ``rst_q``, and its logic resets
from that. Every unit of the top (slice ports, lane units, insert port and
router, record arbiter, record port and command synchronizer) has its own
reset register ``reset_q`` at the same depth behind ``core_rst_pipe``, so the
top and all four tiles enter and leave reset at the same core edge. Synthesis
keeps these registers apart, so that each can be placed beside the ports it
gates. The register block resets from its own reset register behind the
``reg_clk`` synchronizer.

Each ready and valid output of a port is its flop ANDed with the output of
the reset register of the logic behind the port (``rst_q`` in the tile,
``reset_q`` at the top and ``reset_active`` in the register block), so that it
is 0 while that register holds the reset. A port therefore stops accepting in
the same cycle in which that logic first sees the reset, and it never accepts
into logic that resets at the same edge. A core reset reaches the ports through
the two synchronizer flops, ``core_rst_pipe`` and the unit's reset register,
and a register reset through the two synchronizer flops and the register
block's reset register. These chains set the windows given in the interface
specification (section Resets). After the release the ports accept again when
their own conditions allow it, which for the lanes and the insert port is after
every slice has cleared its table.

========================  ==================================  ====================================
Unit                      Core reset                          Register reset
========================  ==================================  ====================================
Tiles                     Reset, table cleared again          Run on
Crossbars, insert router  Reset, contents lost                Run on
Reorder buffers           Reset, contents lost                Run on
Coalescers                Reset, open extents lost            Run on, default ``IDLE_LIMIT``
Record queues, arbiter    Reset, records lost                 Run on
Counters                  Cleared                             Run on
Register block            Runs on, ``STATUS.ready`` is 0      Reset, transaction dropped
Control registers         Kept                                Reset values
Commands                  May be lost                         Request cleared, may be lost
========================  ==================================  ====================================

When both are asserted, each has the effect it has alone, in any order and
overlap. The port view, the minimum lengths and the first access after each
reset are given in the interface specification (section Resets).

The minimum lengths follow from the synchronizers. A low pulse of n cycles
contains at least n edges of its clock, and only the first and the last of
them can resolve either way. A core pulse of four cycles is therefore seen for
at least two cycles and a register pulse of three ``reg_clk`` cycles for at
least one, which is enough for a synchronous reset behind each of them.

Floorplan
---------

Both revisions are floorplanned from the same scan-inserted netlist. A0 ships
without the growth of the compression engine to the north, and B0 gives up a
strip along the north edge of every tile and of the top. Utilization is the
instance area of standard cells and macros over the core area, before taps,
fill and repair buffers. The sizes below are those of the A0 floorplan in run
R02, derived in `Derived sizes and margins`_.

Tile A0
~~~~~~~

The tile is 113.40 x 154.71 um, with a core of 111.24 x 152.55 um inside a
margin of 1.08 um. The netlist fills 49.98% of the core at the start of
placement. The width is set by the macro row. The four way macros stand in the
northern part of the tile, below sixteen rows (4.32 um) kept for the flops of
the north pins, as two facing pairs.

==========  ======  ================  ===========
Macro       x (um)  y (um)            Orientation
==========  ======  ================  ===========
``u_way0``  3.24    62.64 to 146.64   MY
``u_way1``  39.96   62.64 to 146.64   R0
``u_way2``  56.70   62.64 to 146.64   MY
``u_way3``  93.42   62.64 to 146.64   R0
==========  ======  ================  ===========

Each pair faces its pins into a channel of 20 um, which holds the way compare
and queue merge logic, and the middle two macros stand back to back. Every
macro has a halo of 2.16 um. The decide stage and the pending queue sit just
south of the macros, and the CRC fold fills the southern part next to the
ingest pins.

Tile B0
~~~~~~~

The core loses a strip of 16.40 um at the north, which raises the starting
utilization from 50% to 56%. The macro row moves south with the north edge.
The tile is floorplanned again from the same netlist. Only the crossbar pins on
the north edge may slide along it, and every other tile pin keeps its place and
layer.

Top A0
~~~~~~

The die is 498.312 x 200.340 um. The four tiles stand in a row along the south
edge at y = 4.32 um and x = 6.48, 130.464, 254.448 and 378.432 um, with
channels of 10.584 um, within the limit of 12 um. The tile origins lie on
multiples of 0.432 um across and 2.16 um up, where the sites, the rows and the
M1 to M5 tracks of both levels agree, so every tile pin lands on a top track.
The channel is the widest that keeps this spacing without passing 10.8 um.

Below the tiles, 3.24 um of rows, of which 2.16 um lie clear of the tiles'
halo, hold the buffers that every top port needs, because no top port may meet
a tile pin directly. A band of 40.23 um above the tiles, from y = 159.03 um to
the top of the core, holds over tile n the reorder buffer, coalescer and
record macros of lane n and the slot and probe registers of slice n. The two
record macros of a lane face each other across a 10.8 um channel over the
middle of its tile, at y = 168.48 to 196.48 um. The register block is at the
west end of the band and the metadata ports at the east end. The north edge
carries no pins.

Top B0
~~~~~~

The north edge moves south by the tile strip, and the band moves down with
it. The die is then 498.312 x 183.94 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
     - Rule
   * - Tile ``in_*``
     - south
     - 307 on M3 and M5, pitch 0.288 um from x = 12.6 um
     - Kept in B0
   * - Tile crossbar pins
     - north
     - 349 on M5
     - May slide along the north edge in B0
   * - Tile clock, reset, test, ``lane_stop`` and events
     - west, east
     - 12 on each side on M4, from y = 24 um
     - Kept in B0, below the B0 north edge
   * - Top lanes, in lane order
     - south
     - 1,228, each below its tile's pin on the same layer
     - Kept
   * - Top metadata ports
     - east
     - 246 on M4 and M6 from y = 160 um
     - Kept, in the overlap of the two bands
   * - Top AXI4-Lite, clocks, resets and test
     - west
     - 128 on M4 and M6 from y = 160 um
     - Kept, in the overlap of the two bands

Scripts place every pin at a fixed offset from the south-west corner and never
spread pins in proportion to an edge. Every pin that B0 keeps lies below B0's
north edge in A0 already. The east and west pins of the top sit where the A0
and B0 bands overlap, from the top of the A0 tiles at y = 159.03 um to the B0
north edge at 183.94 um, a window of 24.91 um.

Routing layers
~~~~~~~~~~~~~~

The tile routes on M1 to M5 and blocks nothing above M5. The top routes on M1
to M7, and carries the crossbar and record buses over the tiles on M6 and M7.
M8 and M9 are kept for power.

Power
-----

In the tile, the standard cell rails are on M1 and M2, and M5 straps (0.12 um
wide, a pair every 5.4 um) run over and between the macros, crossing the
macros' M4 supply stripes. The M5 straps are the tile's supply pins.

At the top, M1 and M2 rails and M5 straps serve the rows of the band, the
channels and the strip below the tiles. An M8 and M9 mesh covers the whole die,
with straps 1.6 um wide for each rail on a pitch of 21.6 um on M8 and 25 um on
M9. The M9 straps are the top's supply pins. Stacked vias from M8 land on the
tiles' M5 straps, 1,730 of them in run R02. The SoC feeds the top at its bump
sites, which we model as source points on the M9 straps at a pitch of 50 um
for each rail, staggered between the rails.

The static IR drop limit of 3% is shared between the levels, because their
drops add. The top is allowed 2.0% and each tile 1.0%. The analysis counts
2 mW for each 256x128 macro and 0.5 mW for each 64x64 macro at full rate. Each
tile's own analysis is fed at its M5 straps, where the top's vias land, and
the top counts each tile instance with the power of the tile's own run.

Derived sizes and margins
-------------------------

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` moves the cell count more than any other choice, so it was set
from the first synthesis (run R01), which built the tile at six depths. The
top's own logic (counters, reorder buffers, coalescers, slots and the register
read multiplexer) came to 32,313 cells, against the plan estimate of 16,000.

=====  ==========  ======================
Depth  Tile cells  Engine, 4 tiles + top
=====  ==========  ======================
8      18,061      104,557
10     19,456      110,137
12     21,270      117,393
13     22,296      121,497
14     22,900      123,913
16     25,041      132,477
=====  ==========  ======================

Depth 13 comes nearest the tile estimate of 22,000 cells, but the engine would
then have 121,497. Depth 8 comes nearest the engine's target of 104,000, so
``QUEUE_DEPTH`` is 8, the default of ``dedup_tile``. The depth-8 tile that is
placed in run R02 has 18,252 cells, its four way macros included.

The locked sign-off limits plan 44,000 cells for a tile and 32,000 for the top,
and the size check allows 1.5 times those. These are upper bounds and not the
estimate.

Tile area
~~~~~~~~~

=============================  ==================================  ===========
Item                           Arithmetic                          um2
=============================  ==================================  ===========
Way macros                     4 x 16.72 x 84.0                    5,617.9
Standard cells (18,248)        8,481.6 - 5,617.9                   2,863.7
Instance area (run R02)                                            8,481.6
Core area at 50%               8,481.6 / 0.50                      16,963.3
=============================  ==================================  ===========

The standard cells average 0.157 um2, against the first guess of 0.14 um2.

The macro row needs a halo of 2.16 um at each end, four macros of 16.72 um and
two channels of 20 um, with the middle pair back to back, which is 111.20 um.
Each macro is placed on the 0.054 um site grid, which makes the core
111.24 um wide. The core height is then 16,963.3 / 111.24 = 152.49 um, rounded
up to whole 0.27 um rows, 152.55 um (565 rows), and the utilization is 49.98%.
The margin of 1.08 um on each side makes the tile 113.40 x 154.71 um.

The macros sit as high as the sixteen rows of the north pins' flops and their
own halo allow, on a 2.16 um grid that puts their M4 pins on tracks. They span
y = 62.64 to 146.64 um, which leaves 59.4 um of core south of their halos for
the fold, the decide stage and the queue.

B0 strip
~~~~~~~~

At the same width, the core height that gives 56% is 8,481.6 / 0.56 / 111.24 =
136.15 um, so the strip is 152.55 - 136.15 = 16.40 um.

Die
~~~

The tile pitch is 113.40 + 10.8 = 124.2 um rounded down to a multiple of
0.432 um, 123.984 um, which leaves channels of 10.584 um. The width is
4 x 113.40 + 3 x 10.584 = 485.35 um for the tiles and channels, plus 5.4 um
of core and the 1.08 um margin at each end, 498.312 um in all. The height is
4.32 um for the margin and the port buffer rows, 154.71 um for the tiles,
40.23 um for the band (40 um rounded up to whole rows) and the 1.08 um margin,
200.34 um in all, and 183.94 um in B0.

The band must hold a 28 um record macro with its halos and the rows of crossbar
registers above the tile pins, which sets its height of about 40 um. The top's
32,313 cells of run R01, at the tile's 0.157 um2 a cell, are an estimated
5,100 um2, and its eight record macros 8 x 8.36 x 28.0 = 1,873 um2, against
about 29,700 um2 of die outside the tiles. The band is sized by the wiring of
the crossbars, not by area.

The east edge carries the 246 pins of the two metadata ports at a pitch of
0.09 um, from y = 160 to 182.05 um, inside the window of 24.91 um. They
alternate between M4 and M6, which gives each layer a pin every 0.18 um,
against track pitches of 48 and 64 nm. The west edge carries 128 pins at a
pitch of 0.16 um, from y = 160 to 180.32 um.

Decide stage budget
~~~~~~~~~~~~~~~~~~~

==============================================  ========
Item                                            ps
==============================================  ========
Period                                          1,000
Macro clock to output, 218 ps plus 10%          -240
Setup uncertainty                               -30
Flop setup (plan estimate)                      -25
Clock skew in the tile (plan estimate)          -30
Left for logic, before the 5% late derate       675
Left for logic, after it                        about 640
==============================================  ========

The 10% derate applies because the macro has only a typical timing view. The
logic in the cycle is the queue merge (a select of the registered match,
then queue entry or macro word), a 54-bit compare, the priority of four ways
and a 48-bit select of four, about 15 gate levels as a plan estimate. Queue compares are taken
out of this cycle by computing them in the arbitration cycle, with a bypass
for the entry allocated at the read edge.

Metadata port budget
~~~~~~~~~~~~~~~~~~~~

The metadata engine sits beyond the crypto block, with no flop on the SoC route
between them, so each direction has 650 ps outside and 350 ps inside. After
the 30 ps setup uncertainty, 320 ps remain. Inputs go straight into flops
beside the pins through the port buffer, and outputs come straight from flops
beside the pins. ``md_rec_ready`` is the one exception. It drives the load
enable of the 131 bits of the output register and the pop of the output buffer
through a buffer tree, which must fit in the 320 ps with its mux and setup.

Lane input budget
~~~~~~~~~~~~~~~~~

A lane input arrives 400 ps after the clock, which leaves 600 ps, or 570 ps
after the uncertainty, to the beat register in the tile. The top's port buffer
in the strip and its short wire to the tile pin take about 50 ps, so the tile
sees its ``in_*`` pins at 0.45 ns. ``in_tvalid`` has the largest fan-out, to
the beat count and the enable of the beat register. ``in_tready`` comes from a
flop beside its tile pin and must reach the top pin within 550 ps of the
clock, because the host needs 450 ps.

Crossbar hop
~~~~~~~~~~~~

The tile pitch is 123.984 um. A descriptor from tile 0 to the slot registers
above tile 3, or a result back, runs 3 x 124.0 = 372 um along the row plus the
distance from the pins into the band, about 400 um in all. The longest hops are
those from the east end of the band, where the insert router and the record
arbiter sit, to lane 0 and back, about 450 um. These carry no
logic between their registers.

For the longest hop the review estimated 870 to 900 ps of the 1,000 ps period
at the slow corner, including clock to output, setup, uncertainty and derate.
That leaves 100 to 130 ps. If the first placement shows less, a second register
is placed on that hop. On the descriptor and result hops this costs one of the
two cycles of round trip in reserve. On the insert and record hops it adds a
cycle of latency, and the credit count of the record arbiter must follow it.

Tile port budgets
-----------------

The tile is signed off alone, so its ports need budgets of their own. They
follow from the rule that every top signal between tiles passes one top
register placed near the receiving tile. All figures are relative to the mean
clock arrival, with a period of 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Input max
     - Output max
     - Reason
   * - ``in_*``, south
     - 0.45
     - 0.50
     - Top lane budget of 0.40 and 0.45 plus about 50 ps for the port buffer and strip wire
   * - ``probe_*`` except ``probe_soon``, and ``ins_*``, north
     - 0.30
     -
     - Driven by top registers placed above the tile
   * - ``probe_soon``, north
     - 0.40
     -
     - OR of the slot registers above the tile
   * - ``desc_*``, ``res_*``, north
     -
     - 0.60
     - Captured by top registers up to about 400 um away
   * - ``ins_ready``, north
     -
     - 0.60
     - Captured by the router's copy at the east end
   * - ``lane_stop``, ``core_rst_n``, sides
     - 0.50
     -
     - From top registers through the channels
   * - ``clear_done``, ``ev_*``, sides
     -
     - 0.50
     - To top registers through the channels
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 3.0
     - 3.0
     - Shift mode only, as the top's shift budget

The 0.60 ns output budget of the crossbar pins leaves the tile 400 ps, of which
its output register and pin wire use a small part. The top is timed with the
tile's own timing model, so the long wire is checked there with the real
clock-to-output of the tile.

Budgets
-------

======================  ==============================================================
Item                    Plan
======================  ==============================================================
Cells                   104,000 as placed (see `Queue depth`_)
Pending queue           ``QUEUE_DEPTH`` 8, within the allowed 8 to 24
Utilization             50% in A0, 56% in B0
Setup                   SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV, 10% on typical-only macros
Hold                    SS and FF, 8 ps uncertainty
Threshold voltage       SLVT at most 25% of cells, synthesis maps to LVT and RVT
Throughput              250 blocks per 1,000 cycles, every lane at full rate
Probe round trip        9 planned, 11 at most without contention
Static IR drop          2.0% at the top, 1.0% in each tile
Channels                10.584 um, 12 um at most
======================  ==============================================================

The channel width is checked by ``scripts/check_floorplan.tcl`` with the other
floorplan targets. The SLVT share, the placed cell count, and the clock skew
and insertion delay are measured by scripts of our own that are not yet
written. Throughput and round trip are
printed by the testbench runs ``workload`` and ``round_trip``.

Protocol models
---------------

The ordering rules of the slice and the messages between lanes, crossbar,
slices and the metadata engine are model-checked in Murphi before the slice
RTL, with ``make model``. One model covers the messages and one the slice
pipeline cycle by cycle, at two buckets, two ways and a small queue. Their
sizes, results and what they leave out are in the protocol model notes
(Protocol models).

Changes after review
--------------------

The review of the first plan changed the following. The findings are numbered
as in the design review.

* Reset handling (R6, P3). The ready and valid outputs are gated by the registered
  reset of their logic, not by an asynchronously asserted reset, and both
  edges of each reset are synchronized. The ``set_max_delay`` on a reset path
  is gone.
* Framing (P4). A block whose ``tlast`` is not on beat 15 is discarded through
  its ``tlast``, and the beat count restarts after a core reset.
* Record port (P1). ``md_rec_ready`` is used unregistered as the load enable of
  the output register.
* Clock skew (P5). A skew of at most 20 ps between the clock ports is required
  of the SoC and added to the uncertainty between the clocks.
* Pipeline. The crossbar takes a descriptor into a slot at edge 4 and
  arbitrates into the probe register at edge 5. The decision register is the
  result register at the north pins, so the round trip is still 9.
* Insert spacing. The slice reads an insert only when ``probe_soon`` shows no
  probe in the next cycle, so an insert never delays a probe.
* Pins (R3). Only crossbar pins are on the tile's north edge.
* Sizes (R4). The tile width is set by the macro row, and the die follows.
* Counters (R2), macro models (R1), port buffer rows (R5), age order (R7) and
  the extent rule for a hit that cannot extend (R8), as listed in the design
  review.

Changes while building
----------------------

Work on the RTL, the protocol models and the first placed timing changed the
following. The faults are numbered D1 to D4 as in the design review.

* Drain hold-off (D1). A drain waits two edges after an insert read, and the
  match vectors leave out the entry that is freed at the read edge, so stage I2
  can merge by the registered match vector without a second compare.
* Insert port during the clear (D2). ``md_ins_ready`` stays low until every
  tile has cleared its table.
* Late ``probe_soon`` (D3). The arbiter applies ``probe_soon`` last, as a
  select at the macro pins.
* Reset registers (D4). Every top unit keeps its own reset register through
  synthesis.
* Queue depth. ``QUEUE_DEPTH`` is 8, from run R01 (see `Queue depth`_).
