Bahada-DDE interface
====================

The engine takes write data from four host lanes in 512-byte blocks. For every
block it computes a 64-bit fingerprint, probes the index slice that owns the
fingerprint, and reports the outcome to the metadata engine. A run of duplicate
blocks whose addresses follow each other leaves as one extent reference, and a
block that is not in the index leaves as a new-block record. A hit is only a
candidate, so the metadata engine byte-compares the data before it commits.
Once a new block has a physical address, the metadata engine inserts its
fingerprint into the index. Control, status and counters are on an AXI4-Lite
slave.

This document gives what is seen at the ports of ``dedup_top``. LBA and PBA
values are in units of 512-byte blocks, and all arithmetic on them is 48-bit
and wraps around.

Conventions
-----------

An edge is a rising edge of ``core_clk`` unless the text names ``reg_clk``.
Every rising edge of ``reg_clk`` coincides with a rising edge of ``core_clk``.
A transfer happens at an edge at which valid and ready are both high. A signal
that is set at edge e is high in the cycle after e, so the earliest transfer
that can use it is at edge e + 1. Edge L is the edge that transfers the last
beat of a block. Edge W is the ``reg_clk`` edge that transfers a register write
on AW and W, which is also the edge that raises ``bvalid``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ========  =========================================================
Port           Dir   Width  Clock     Meaning
=============  ====  =====  ========  =========================================================
core_clk       in    1                Core clock, 1.0 GHz
reg_clk        in    1                Register clock, 500 MHz, divided from ``core_clk``
core_rst_n     in    1      async     Core reset, active low
reg_rst_n      in    1      async     Register block and AXI4-Lite reset, active low
scan_en        in    1      static    Scan shift enable, held at 0 in functional mode
test_mode      in    1      static    Test mode, held at 0 in functional mode
scan_in        in    8      scan_clk  Scan chain inputs, used in shift mode only
scan_out       out   8      scan_clk  Scan chain outputs, used in shift mode only
=============  ====  =====  ========  =========================================================

In shift mode ``scan_en`` and ``test_mode`` are 1 and the scan clock (100 MHz)
is applied at both clock ports. Before scan insertion ``scan_out`` reads 0.

Lanes
~~~~~

There are four lanes, N = 0 to 3, each an AXI4-Stream slave.

=================  ====  =====  ========  =========================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  =========================================================
sN_axis_tdata      in    256    core_clk  Beat data, byte k in bits [8k+7:8k]
sN_axis_tuser      in    48     core_clk  LBA of the block, read on beat 0 only
sN_axis_tvalid     in    1      core_clk  Beat valid
sN_axis_tlast      in    1      core_clk  Last beat of a block
sN_axis_tready     out   1      core_clk  Beat accepted
=================  ====  =====  ========  =========================================================

Metadata engine
~~~~~~~~~~~~~~~

=================  ====  =====  ========  =========================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  =========================================================
md_rec_valid       out   1      core_clk  Record valid
md_rec_ready       in    1      core_clk  Record taken by the metadata engine
md_rec_lane        out   2      core_clk  Lane that produced the record
md_rec_data        out   128    core_clk  Record, see `Record format`_
md_ins_valid       in    1      core_clk  Insert valid
md_ins_ready       out   1      core_clk  Insert accepted
md_ins_fp          in    64     core_clk  Fingerprint of the new block
md_ins_pba         in    48     core_clk  PBA assigned to the new block
=================  ====  =====  ========  =========================================================

Register port
~~~~~~~~~~~~~

=================  ====  =====  ========  =========================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  =========================================================
s_axil_awaddr      in    12     reg_clk   Write byte address
s_axil_awvalid     in    1      reg_clk   Write address valid
s_axil_awready     out   1      reg_clk   Write address accepted
s_axil_wdata       in    32     reg_clk   Write data
s_axil_wstrb       in    4      reg_clk   Write strobes
s_axil_wvalid      in    1      reg_clk   Write data valid
s_axil_wready      out   1      reg_clk   Write data accepted
s_axil_bresp       out   2      reg_clk   Write response
s_axil_bvalid      out   1      reg_clk   Write response valid
s_axil_bready      in    1      reg_clk   Write response taken
s_axil_araddr      in    12     reg_clk   Read byte address
s_axil_arvalid     in    1      reg_clk   Read address valid
s_axil_arready     out   1      reg_clk   Read address accepted
s_axil_rdata       out   32     reg_clk   Read data
s_axil_rresp       out   2      reg_clk   Read response
s_axil_rvalid      out   1      reg_clk   Read data valid
s_axil_rready      in    1      reg_clk   Read data taken
=================  ====  =====  ========  =========================================================

The slave has no protection ports.

Every ready and valid output is a flop ANDed with the inverted output of the
reset register of the logic behind the port. None of them depends on an input
in the same cycle.

Host lanes
----------

Every lane follows the AXI4-Stream rules. Once ``tvalid`` is high it stays
high, with the beat unchanged, until the beat is transferred.

Blocks and framing
~~~~~~~~~~~~~~~~~~

A block is 16 beats (512 bytes). The lane counts transferred beats from 0, and
the count starts at 0 after every core reset. The rules are:

* A block is good when ``tlast`` is high on beat 15 and on no earlier beat.
  Only good blocks are fingerprinted and probed.
* ``tuser`` is read on beat 0 and ignored on every other beat.
* If ``tlast`` is high on beat k < 15, the block is discarded and the next
  beat is beat 0 of a new block.
* If beat 15 has ``tlast`` low, the block is discarded, and so is every further
  beat up to and including the next beat with ``tlast`` high. The beat after
  that is beat 0 of a new block. A block that runs past beat 15 ends with its
  next beat that has ``tlast`` high.
* Every discarded block adds one to ``LANE_FRAME_ERRORS``, however many beats
  it ran past beat 15. It makes no probe, no record and no count in any other
  counter.

Fingerprint
~~~~~~~~~~~

The fingerprint is the CRC-64/ECMA-182 of the 512 bytes of the block:
polynomial 0x42F0E1EBA9EA3693, initial value 0, no reflection and no final
XOR. The CRC of the ASCII string ``123456789`` is 0x6C40DF5F0B497347. The bytes
are taken in the order beat 0 byte 0, beat 0 byte 1, and so on to beat 15
byte 31, where byte k of a beat is ``tdata[8k+7:8k]``, and each byte enters the
CRC most significant bit first.

The fingerprint selects the index entry as follows.

==============  ========  ============================================
Field           Bits      Use
==============  ========  ============================================
slice           [63:62]   One of the four index slices
tag             [61:8]    Compared against the tags of the bucket
bucket          [7:0]     One of the 256 buckets of the slice
==============  ========  ============================================

Flow control
~~~~~~~~~~~~

``tready`` is low while the core is in reset and until ``STATUS.ready`` is 1.
After that it can fall only between blocks. Once beat 0 of a block has been
transferred, ``tready`` stays high until the block has ended, unless
``core_rst_n`` is asserted.

Between blocks ``tready`` is held low while any of the following holds:

* ``CONTROL.lane_stop[N]`` is 1.
* Two or more good blocks of the lane have been fingerprinted and not yet
  passed to the coalescer.
* The lane's record queue has fewer than 12 of its 64 entries free, which
  happens only when ``md_rec_ready`` has been low for some time. Beat 0 is
  held from the third edge after ``LANE_RECORDS`` counts the record that
  leaves fewer than 12 free. Up to five more records wait beyond the queue, in
  the east output buffer and the ``md_rec`` output register.

A ``lane_stop`` write never cuts a block short. When bit N is set at edge W,
beat 0 of a new block can still be transferred up to edge W + 4, and not from
W + 5 on. When the bit is cleared at edge W, beat 0 can be transferred from
W + 5 on.

With ``tvalid`` high in every cycle on all four lanes and ``md_rec_ready``
held high, every lane transfers one block every 16 cycles, which is 250 blocks
in 1,000 cycles for the engine.

Probe round trip
~~~~~~~~~~~~~~~~

The round trip of a good block is the number of edges from edge L to the edge
that writes the block's probe result into the lane's reorder buffer. It is 11
when no other probe meets the block's probe at its slice. A slice takes one
probe per cycle in round-robin order among the lanes, so a probe waits at most
3 cycles and the round trip is never more than 14. ``LANE_RT_MAX`` holds the
largest round trip of the lane since the last core reset or counter clear.

Index behaviour
---------------

The index has four slices, each of 256 buckets of four ways. A way holds a
valid bit, a tag, a PBA and an age. Every core reset clears the whole index
(every way invalid).

A probe hits when a valid way of its bucket holds its tag. The hit carries that
way's PBA. Probes never change the index, so two blocks with one fingerprint
both miss until the metadata engine inserts it.

An insert with fingerprint F and address P goes to slice F[63:62] and bucket
F[7:0]. It writes the entry {valid, tag F[61:8], PBA P, age C}, where C is the
slice's insert count. The way is chosen in this order:

#. the lowest way that is valid and holds the same tag (the entry is rewritten
   with the new PBA and age),
#. else the lowest invalid way,
#. else the oldest way, which is the way with the largest (C - age) modulo
   2^16, the lowest way on a tie.

The insert count of each slice is 16 bits, starts at 0 after core reset, and
increases by one after every insert of that slice, so the first insert after
reset has age 0. ``SLICE_INSERTS`` counts every insert. ``SLICE_EVICTIONS``
counts the inserts that took a valid way holding another tag (case 3 above).

Note that the age wraps. A way that has not been rewritten for 65,536 inserts
of its slice can look young and survive an eviction that should have taken it.
This costs only hit rate, never a wrong result.

Extents and records
-------------------

Each lane puts its probe results back into block order and feeds them, one
block at a time, to its coalescer. The coalescer has at most one open extent
{LBA, PBA, count}. For each block in order:

* A hit extends the open extent when its LBA equals the extent's LBA plus
  count, its PBA equals the extent's PBA plus count, and count is below 255.
* Any other hit closes the open extent, if there is one, as an extent
  reference record, and opens a new extent {LBA, PBA, 1}.
* A miss closes the open extent, if there is one, and then leaves as a
  new-block record with its fingerprint.
* The open extent is also closed when the coalescer has taken no block of
  the lane for ``IDLE_LIMIT`` edges. A block taken ``IDLE_LIMIT`` edges or
  less after the previous one can still extend the extent, and one taken
  later finds it closed. ``IDLE_LIMIT`` = 0 turns this off.
* A flush command closes the open extent of every lane.

Without probe contention, and while the lane's record queue has room, the
coalescer takes a block at edge L + 12, one edge after its round trip.

A core reset discards the open extents without a record. Every good block that
is not lost to a core reset appears in exactly one record. For example, 300
blocks that hit with contiguous LBA and PBA give two extent references, of
255 and 45 blocks.

Record format
~~~~~~~~~~~~~

=========  ========================  ==========================================
Bits       Extent reference          New-block record
=========  ========================  ==========================================
[127:126]  2'b01                     2'b10
[125:112]  0                         0
[111:104]  0                         fingerprint [63:56]
[103:96]   block count, 1 to 255     fingerprint [55:48]
[95:48]    PBA of the first block    fingerprint [47:0]
[47:0]     LBA of the first block    LBA of the block
=========  ========================  ==========================================

``md_rec_lane`` gives the lane of the record.

Metadata engine ports
---------------------

Record port
~~~~~~~~~~~

A record is transferred at every edge at which ``md_rec_valid`` and
``md_rec_ready`` are both high. ``md_rec_ready`` is not registered. It is the
load enable of the output register that drives ``md_rec_valid``,
``md_rec_lane`` and ``md_rec_data``, and the next record waits in a flop
behind that register. The metadata engine may therefore assume the following:

* ``md_rec_valid``, ``md_rec_lane`` and ``md_rec_data`` come straight from
  flops and do not depend on ``md_rec_ready`` in the same cycle.
* Once ``md_rec_valid`` is high, it and the record stay unchanged until the
  record is transferred. The only exception is a core reset, which withdraws
  the record.
* ``md_rec_ready`` may change in any cycle, whether or not a record is
  offered. It must meet the input budget of the port, which is given in the
  integration notes.
* With ``md_rec_ready`` held high, the records already held in the port (its
  output register and the four entries of its output buffer) are transferred
  one per cycle without gaps. Records that wait in the lane queues follow at
  four in every seven cycles, which is above the lanes' average of at most one
  record in four cycles.
* ``md_rec_ready`` may stay low for any time. The lanes then stop at block
  boundaries and no record is lost.

Records of one lane leave in the lane's block order. Records of different lanes
interleave in round-robin order, and the testbench treats the order between
lanes as free.

For a miss with no probe contention, no open extent on its lane, no other
record waiting and ``md_rec_ready`` high, ``md_rec_valid`` is set at edge
L + 21 and the record is transferred at L + 22. When the miss also closes an
open extent, the extent reference comes first and the new-block record one
cycle later.

An extent closed by the idle limit, with the record path idle, has
``md_rec_valid`` set at edge L + ``IDLE_LIMIT`` + 22, where L is the last beat
of its last block.

Insert port
~~~~~~~~~~~

An insert is transferred at every edge at which ``md_ins_valid`` and
``md_ins_ready`` are both high. ``md_ins_ready`` comes from a flop behind a
two-entry skid buffer and does not depend on ``md_ins_valid``. The metadata
engine follows the AXI4-Stream rules and holds ``md_ins_valid`` and the insert
unchanged until the transfer.

Inserts to one slice are applied in the order of transfer. The order between
inserts to different slices is free. An insert that cannot enter its slice
holds the inserts behind it, whatever their slice. ``md_ins_ready`` is low
while the two-entry skid buffer holds two inserts, so it falls once a blocked
insert and the one behind it have been transferred. ``STATUS`` bits [7:4] show
which slice insert paths are full. A transferred insert is lost only to a core
reset.

``md_ins_ready`` stays low through a core reset and the table clear that
follows it, until every slice has finished its clear.

AXI4-Lite
---------

The slave works on ``reg_clk``, takes 32-bit data and 12-bit byte addresses,
and handles one transaction at a time.

* A write needs both ``awvalid`` and ``wvalid``. The slave asserts
  ``awready`` and ``wready`` together and takes address and data at the same
  edge, never one without the other.
* ``awready`` and ``wready`` are high for one ``reg_clk`` cycle, from the edge
  at which the idle slave first sees ``awvalid`` and ``wvalid`` both high, so
  the write is transferred at the next ``reg_clk`` edge.
* A write counts as offered only while ``awvalid`` and ``wvalid`` are both
  high. When a write and a read are both offered in the same cycle, the write
  is taken first and the read after it.
* No new transaction is taken while ``bvalid`` or ``rvalid`` is high.
* ``arready`` is high for one ``reg_clk`` cycle, from the edge at which the
  idle slave first sees ``arvalid``, so the read address is transferred at the
  next ``reg_clk`` edge.
* ``rvalid`` is set at the ``reg_clk`` edge after the one that transfers the
  read address. ``rdata`` and ``rresp`` are registered at the edge that sets
  ``rvalid``, and ``STATUS`` is read at that edge.
* Address bits [1:0] are ignored, so an unaligned address acts on the word
  that contains it and gets that word's response.
* ``wstrb`` is ignored, except that a write with ``wstrb`` = 0 changes
  nothing. Its response is the same as for any other write to that address.
* An unmapped address, or a write to a read-only register, gets the response
  SLVERR (2'b10), has no effect, and reads 0. Every other access gets OKAY
  (2'b00).

Register map
~~~~~~~~~~~~

Lane registers repeat for lanes n = 0 to 3, and slice registers for slices
j = 0 to 3. Bits not listed read 0 and ignore writes.

==============  ==================  ======  ==========  =============================================================
Offset          Name                Access  Reset       Contents
==============  ==================  ======  ==========  =============================================================
0x000           ID                  RO      0x0DDE0001  Design identifier
0x004           CONTROL             RW      0           [3:0] lane_stop, lane n takes no new block while bit n is 1
0x008           IDLE_LIMIT          RW      0x100       [15:0] idle cycles before an open extent is closed, 0 turns it off
0x00C           COMMAND             WO                  [0] flush every open extent, [1] clear every counter, reads 0
0x010           STATUS              RO                  [0] ready, [7:4] insert path of slice j full
0x100 + 0x20*n  LANE_BLOCKS         RO      0           Good blocks of lane n
0x104 + 0x20*n  LANE_HITS           RO      0           Probe results of lane n that hit
0x108 + 0x20*n  LANE_MISSES         RO      0           Probe results of lane n that missed
0x10C + 0x20*n  LANE_RECORDS        RO      0           Records of lane n written to its record queue
0x110 + 0x20*n  LANE_FRAME_ERRORS   RO      0           Discarded blocks of lane n
0x114 + 0x20*n  LANE_RT_MAX         RO      0           [7:0] largest probe round trip of lane n, in core cycles
0x200 + 0x10*j  SLICE_INSERTS       RO      0           Inserts applied by slice j
0x204 + 0x10*j  SLICE_EVICTIONS     RO      0           Inserts of slice j that replaced a valid way of another tag
==============  ==================  ======  ==========  =============================================================

``STATUS.ready`` is 1 when the core is out of reset and every slice has
finished clearing its table. ``STATUS`` bit 4 + j is 1 while slice j takes no
more inserts.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. They count on ``core_clk``, so an
event in any core cycle is counted whatever the phase of ``reg_clk``. They are
cleared by a core reset and by ``COMMAND`` bit 1 (see `Commands and
control`_). Because a read samples the counter three core cycles before
``rvalid`` (below), a read reads 0 only from the third core edge after the
edge that clears the counters.

A read returns the counter as it stood three core cycles before the
``reg_clk`` edge that sets ``rvalid``. With R that edge, an increment at
R - 3 or earlier is included, and one at R - 2, R - 1 or R is not. All 32
bits of the value are taken at the same core edge, so a read never returns a
mix of two counts. The edge at which each counter increments is given below
for use in tests that read in the cycle of an increment.

=================  ======================================================================================
Counter            Increments at
=================  ======================================================================================
LANE_BLOCKS        edge L + 5
LANE_HITS          edge L + 12, no probe contention
LANE_MISSES        edge L + 12, no probe contention
LANE_RECORDS       7 edges before ``md_rec_valid`` is set for the record, record path idle.
                   ``md_rec_ready`` and records waiting ahead do not move it (edge L + 14 for a miss
                   that closes no extent, without probe contention)
LANE_FRAME_ERRORS  2 edges after the beat that shows the error (``tlast`` before beat 15, or beat 15 without it)
LANE_RT_MAX        edge L + 12, no probe contention
SLICE_INSERTS      8 edges after the insert's transfer on ``md_ins``, idle insert path and no probe at the slice
SLICE_EVICTIONS    as ``SLICE_INSERTS``
=================  ======================================================================================

Commands and control
~~~~~~~~~~~~~~~~~~~~

A write of ``COMMAND`` reaches the core as a pulse of one core cycle, and the
command is carried out exactly once unless a reset is asserted before it takes
effect. Both commands take effect at edge W + 3.

* A counter clear sets every counter, ``LANE_RT_MAX`` included, to 0 at that
  edge, and wins over an increment at the same edge.
* A flush closes the open extents as they stand after that edge. With the
  record path idle, ``md_rec_valid`` is set for the first of its records at
  W + 13 (see `Flush meeting an incoming hit`_).

A new ``CONTROL.lane_stop`` applies to beat 0 of a block from edge W + 5, as
given in `Flow control`_. A new ``IDLE_LIMIT`` applies to the blocks taken and
the idle closes from edge W + 3 on. With the record path idle, an open extent
whose record the old limit would set at W + 12 or later then has
``md_rec_valid`` set at the later of W + 12 and L + ``IDLE_LIMIT`` + 22.

Resets
------

Both resets are asynchronous and active low. Each is sampled on its own clock
by a synchronizer and then registered in the reset register of every unit,
whose output gates the unit's port ready and valid outputs. A port therefore
stops in the cycle in which the logic behind it first sees the reset, and
never accepts a transfer into logic that resets at the same edge.

Edges in the table are edges of the reset's own clock, counted from the first
edge that samples the new level of the reset. When the reset changes close to
an edge, that can be the following edge. A pulse shorter than the minimum
length may be missed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Last transfer after the fall
     - Logic leaves reset
     - First transfer after the rise
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - edge 4 (lanes, ``md_ins``, ``md_rec``)
     - edge 4
     - edge 264 on ``md_ins``, edge 265 on the lanes
   * - ``reg_rst_n``
     - 3 ``reg_clk`` cycles (6 ``core_clk`` cycles)
     - ``reg_clk`` edge 3 (AXI4-Lite)
     - ``reg_clk`` edge 3
     - ``reg_clk`` edge 5

Core reset
~~~~~~~~~~

When ``core_rst_n`` is asserted alone:

* Everything in flight is lost: beats of unfinished blocks, probes, results,
  open extents, records in the record queues and inserts not yet applied. A
  record on ``md_rec`` is withdrawn without a transfer.
* The counters are cleared, and read 0 from the third core edge after the
  clear (see `Counters`_).
* ``STATUS.ready`` reads 0 and the AXI4-Lite slave keeps working.
  ``CONTROL`` and ``IDLE_LIMIT`` keep their values.

After the core leaves reset, every slice clears its table in 256 cycles and
the insert counts restart at 0. Counted from the rise of ``core_rst_n``, the
tables are clear at edge 260 and ``STATUS.ready`` is set at edge 261.
``md_ins_ready`` rises at edge 263 and the lanes raise ``tready`` at edge 264,
unless ``CONTROL.lane_stop`` holds them.

The beat count of every lane restarts at 0. A host that resumes a block in the
middle after the reset sends a short block, which is discarded and counted in
``LANE_FRAME_ERRORS``.

A command written just before or during a core reset may have no effect. Both
commands leave a freshly reset core unchanged, so the outcome is the same.

Register reset
~~~~~~~~~~~~~~

When ``reg_rst_n`` is asserted alone:

* A transaction in progress is dropped without a response. The master is reset
  by the same signal and abandons it.
* ``CONTROL`` returns to 0 and ``IDLE_LIMIT`` to 0x100. The core takes these
  values as if they had been written at ``reg_clk`` edge 3 after the fall, with
  the timing of `Commands and control`_, so a lane held by ``lane_stop``
  resumes at its next block boundary.
* A command whose write is not yet answered may be lost, and it is never
  carried out twice.
* The core keeps running. No block, record or insert is lost and the counters
  keep counting.

After the release the slave raises ``awready`` and ``wready``, or
``arready``, at ``reg_clk`` edge 4 for a request that is valid then, so the
first transfer is at edge 5.

Both resets
~~~~~~~~~~~

When both resets are asserted, each has the effect that it has alone. They may
be asserted and released in any order and with any overlap.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer offered in the first cycle after a reset ends waits for its ready
and then completes normally, at the earliest at the edge given in the table
above.

Ordering and collisions
-----------------------

A slice reads each bucket for a probe or an insert in one cycle and decides in
the next. A probe sees the bucket as if every insert whose read came before the
probe's read had already been written to the table. Inserts wait in a pending
queue of the slice until they are written to the way macros, and a probe finds
them there. The cases below give the outcome wherever two requests can meet.

Insert, then a probe of the same fingerprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the insert be transferred on ``md_ins`` at edge T, with an idle insert
path, which means that no other insert of the slice is waiting in the engine
or in the slice's pending queue.

* With no probe of another lane at the slice, the block's probe sees the
  insert when T is at or before L + 1, and does not see it when T is L + 2 or
  later.
* Probes of other lanes can hold the insert's read back by up to 8 cycles. The
  probe then sees the insert when T is at or before L - 7, and the outcome is
  free for T from L - 6 to L + 1.
* An insert transferred at L + 2 or later is never seen by the block's probe,
  whatever the contention.

Inserts waiting ahead of it in the engine delay an insert further, and the
outcome is then free up to L + 1.

Probe and insert of one bucket in adjacent cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes have priority and are never delayed by inserts. The slice never reads
an insert in the cycle just before a probe read, so a probe read comes either
before the insert's read or at least two cycles after it. In the first case the
probe does not see the insert, and in the second it does. Which comes first
depends on when each arrives at the slice, so at the ports this is the free
window of the case above.

Two inserts of one bucket
~~~~~~~~~~~~~~~~~~~~~~~~~

Insert reads of one slice are at least two cycles apart, and the second sees
the first. The result is the same as applying the two inserts one after the
other in their order of transfer. Two inserts of one tag leave one way with
the PBA of the second. Two inserts of different tags into a bucket with free
ways take the two lowest free ways in order.

Queue drain and probe of the same way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue writes its oldest entry to the way macro only in a cycle with no
read. The entry leaves the queue one cycle after the write, so every read sees
either the queue entry or the written way, and both hold the same value. The
order is free and cannot be seen at the ports.

Four lanes on one slice
~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one waiting place for each lane, and each lane sends at most one
probe every 16 cycles, so no probe is ever refused. The slice takes the waiting
probes one per cycle in round-robin order among the lanes. Their order is free
and does not change their results, because probes do not write the table. Each
result returns to its own lane and is put back into block order there. The
round trip grows by the wait, to at most 14, and the throughput is not
reduced.

Counter read in the cycle of an increment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read leaves out an increment at the ``reg_clk`` edge that sets ``rvalid``
or at either of the two core edges before it, and includes an increment at the
third core edge before it (see `Counters`_).

AXI4-Lite write and read of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes one transaction at a time, in the order it accepts them. A
read accepted before the write returns the old value, and a read accepted after
it returns the new one. When both are offered in the same cycle the write is
taken first, so the read returns the written value. ``COMMAND`` reads 0
whatever was written.

Flush meeting an incoming hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush takes effect at edge W + 3. A block that the coalescer takes at that
edge or earlier is applied first, and the flush then closes whatever extent is
open. A hit that extends the extent is in the closed record. A hit that cannot
extend it closes the old extent and opens its own, which the flush then closes
as a record of one block. A block that would be taken at W + 4 is taken one
edge later, after the flush, and finds no extent open.

Without probe contention, the blocks with L at or before W - 9 are in the
flushed extents and later ones are not. In every case each block is in exactly
one record.

Full pending queue
~~~~~~~~~~~~~~~~~~

When a slice's pending queue is full, the slice reads no more inserts. They
wait in the slice's insert buffer of 8 places. Once fewer than 5 places are
free, the slice's insert path is full (``STATUS`` bit 4 + j). An insert for
that slice then stops at the head of the insert port, and ``md_ins_ready``
falls once the insert behind it has been transferred (see `Insert port`_).
Probes are never stopped, and the queue drains one entry at each edge without
a read that is three or more edges after the last insert read, so inserts read
at every second edge hold off every drain. No insert is lost and the order rules above still hold.

Full record queue
~~~~~~~~~~~~~~~~~

When a lane's record queue has fewer than 12 free entries, the lane stops at
its next block boundary. Blocks already past the lane finish and their records
fit in the queue. When the metadata engine takes records again, the queue
empties and the lane continues. No record is lost or repeated.
