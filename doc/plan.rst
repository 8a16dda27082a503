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
Channel compare       Tag compare of the two way macros that face one macro channel
Decide stage          Queue override, then hit, way and PBA from the merged bucket
Insert stages         Way choice and the update of the pending queue
Pending queue         ``QUEUE_DEPTH`` updates not yet written to the way macros
Insert buffer         Eight inserts from the top, with ``ins_ready``
Table clear           Writes every bucket invalid after core reset
Way macros            ``u_way0`` to ``u_way3``, one ``way_ram`` each
====================  ==============================================================

The lane ingest's ``ev_frame_err`` is high for one cycle after the edge that
transfers the beat that shows the error.

Top
~~~

====================  ==============================================================
Unit                  Function
====================  ==============================================================
Probe crossbar        Launch register per lane, then slots, arbiter and probe register per slice
Result crossbar       Launch register per slice, then a result register per lane
Insert router         ``md_ins`` skid buffer and routing of inserts to their slice
Reorder buffer        Four entries per lane, results back into block order
Coalescer             One open extent per lane, records into the record queue
Record queue          64 records per lane in two ``record_ram`` macros
Record arbiter        Credits, round-robin grant and the east output buffer
Record port           ``md_rec`` output register
Counters              Event counters, round-trip maxima and one read word per column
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
4     top, above tile i           Descriptor launch register, reorder buffer entry
5     top, above tile j           Slot of lane i for slice j
6     top, above tile j           Probe register, after arbitration
7     tile j, way macros          Bucket read of the four ways
8     tile j, north pins          Decision, which is the result register
9     top, above tile j           Result launch register
10    top, above tile i           Result crossbar register
11    top, above tile i           Result in the reorder buffer entry
====  ==========================  ===============================================

The round trip is 11 without contention, which is the limit, so no cycle is
left in reserve. A probe that waits for its slice adds one edge for every cycle
of wait, at most 3.

Every tile output is driven by a flop, and every top signal between tiles
passes two top registers. The first, the launch register, stands in the band
above the sending tile and the second above the receiving tile, so the long
wire of each hop runs between two registers of the band (see `Crossbar hop`_).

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

Each ``way_ram`` clocks its macro through a ``clock_gate`` enabled by the
macro's chip enable, so a way macro sees a clock edge only when it is read or
written. The macro's Liberty charges 1.345 pJ on every clock edge, enabled or
not, and most cycles have no access. In a cycle without an access the read
data keep their last value, and they are used only in the cycle after a read.
In shift mode ``scan_en`` opens every gate.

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

A read latched at edge e is decided in the cycle (e, e+1). The work is split
by place. The way macros block M1 to M4 and M5 runs vertically, so no wire
crosses a macro from east to west, and logic that took read data from both
macro channels would need wires round the middle macro pair.

Each macro channel holds one ``way_compare``. ``u_channel0`` takes the words of
``u_way0`` and ``u_way1`` in the west channel, and ``u_channel1`` those of
``u_way2`` and ``u_way3`` in the east channel. It compares each word's tag with
the registered tag of the read (``read_tag``) and sends down, for each way, the
hit (valid and tag equal), the valid bit, the PBA and the age. That is 66 wires
a way and 132 a channel. The unit is combinational and has no input besides the
macro read data and ``read_tag``, so the floorplan can find its cells by their
input cone and place them in their channel.

The pending queue does its part in the read cycle (e-1, e), beside the queue
below the macros, and registers it at e:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``match_q``
     - 4 x ``QUEUE_DEPTH``
     - One bit for each way and entry, set when the entry is valid and holds
       the read's bucket and that way
   * - ``select_tag_equal_q``
     - 4
     - For each way, the matched entry's tag equals the read's tag
   * - ``select_words_q``
     - 4 x 64
     - For each way, the matched entry's PBA and age
   * - ``bypass_q``, ``fresh_way_q``
     - 1, 2
     - Stage I2 writes an entry with the read's bucket at e, and its way
   * - ``bypass_tag_equal_q``, ``bypass_word_q``
     - 1, 64
     - The written entry's tag compare, PBA and age
   * - ``fresh_q``, ``fresh_slot_q``
     - 1, 5
     - That write allocates an entry, and its slot

The entry whose valid bit clears at e, drained at e - 1, is left out of the
match, because the macro already holds its word. The merging rule below leaves
at most one queue entry for each bucket and way, so the selection is the OR of
the matched entries, and the entry that it names is the newest update of that
way. The queue's tags are compared in the read cycle, where the read's tag
arrives early from the probe register or the head of the insert buffer, so one
bit a way is registered in place of 54.

The selection is taken from the queue as it stands before e, so it lacks the
write of stage I2 at e. For a merge it holds the entry's old word, and an
allocated entry is missing from it. The bypass registers carry that write.

In the decide cycle the merge below the macros takes, for each way, the first
of these that applies:

#. the bypass, if it names the way,
#. the queue selection, if the way has one,
#. the result of the channel compare.

All selects of the merge come from registers, so only the channel results
arrive late. The merged valid bits, tag compares and ages go to stage I1. For a
probe, the hit is the OR of the four tag compares, the lowest matching way is
taken (more than one cannot occur under the insert rule) and its PBA is
selected. The result registers ``res_valid``, ``res_lane``, ``res_seq``,
``res_hit`` and ``res_pba`` (0 on a miss) are the decision registers, at the
north pins. Stage I1 gets ``match_q`` with the entry allocated at e added from
``fresh_q``, ``fresh_way_q`` and ``fresh_slot_q``.

This is the critical path of the tile. The macro's output arrives about
240 ps into the cycle, and the cycle then holds the channel compare, the run
from the channel down to the merge, the merge, the hit priority and the PBA
select (see `Decide stage budget`_). The read data pins lie in the bottom
36.6 um of each macro edge, so the run down is short.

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
the buffer cannot overflow. An insert on ``ins_valid`` is written into the
insert buffer at the next edge.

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

Above tile i the descriptor launch register of lane i takes the tile's
descriptor at edge 4. Above tile j there are four one-entry slots
``slot[j][i]``, one for each lane i, and at edge 5 ``slot[j][i]`` is written
when the launch register of lane i holds a descriptor with fingerprint bits
[63:62] = j. The slot is always free, because a lane sends at most one
descriptor every 16 cycles and a slot waits at most 3 cycles. A round-robin
arbiter for each slice loads the winner into the probe register at edge 6 and
sends it to tile j as ``probe_valid``, ``probe_fp[61:0]``, ``probe_lane`` and
``probe_seq``.

``probe_soon`` is the OR of the slice's slot valid bits, so it is 1 exactly in
the cycle before ``probe_valid``. The slots and the probe register must
therefore stay one edge apart, which is why the added register of the hop is
the launch register in front of the slots.

Result crossbar
~~~~~~~~~~~~~~~

Above tile j the result launch register of slice j takes the tile's result at
edge 9 and decodes ``res_lane`` into one valid bit for each lane. Above tile i
a result register loads, at edge 10, the one result among the four launch
registers whose valid bit for lane i is set. At most one arrives in any cycle,
because every pair of lane and slice has the same latency and each lane has at
most one probe in flight at a time.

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
timestamp, and the result is written at edge 11. Entries retire to the
coalescer in sequence order. The round trip of a block is the edge of its
result write minus the edge of its allocation, plus 4. The lane's maximum
since reset or counter clear is kept for ``LANE_RT_MAX``.

The top raises ``lane_stop`` to tile n when ``CONTROL.lane_stop[n]`` is 1,
when some tile has not finished its clear, when the reorder buffer holds two or
more entries, or when the record queue has fewer than 12 free entries. The tile
registers it once. With ``lane_stop`` sampled high at edge e, beat 0 can be
transferred up to edge e + 1 and not from e + 2; sampled low at e, from e + 2.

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
goes ahead of blocks. An expired idle time closes the extent by itself only in a
cycle without a block at the head. A block that arrives in that cycle treats the
expired extent as not contiguous, so a hit closes it and opens its own extent at
one edge, and a miss closes it and writes its new-block record in the next cycle.

Records are 128 bits, in the format of the interface specification (section
Record format).

Record queue and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's record queue holds 64 records in two ``record_ram`` macros, one
for each half of the record. The read clock of each macro runs only in cycles
with a read and its write clock only in cycles with a write, each through a
``clock_gate``, because the macro's Liberty charges 1.345 pJ on every edge of
each clock pin. Read data then hold between reads instead of turning unknown,
and they are used only in the cycle after a read.

Credit counters at the east end count the records waiting in each queue. They are
raised by a registered pulse from the lane for each record written and lowered
by each grant. The arbiter grants one lane with credit per cycle in round-robin
order, and only while the east output buffer (four entries) has room for every
record in flight. A credit is raised one edge after the record is written, so
the earliest read of a record comes four edges after its write.

No path of the record loop crosses the band into logic or a clock gate's
enable in one cycle. The grant is a register at the east end, one flop per lane
(``u_record_arbiter.g_lane[n].grant_q``), and the lane registers it again beside
its macros (``u_lane<n>.u_record_queue.read_enable_q``). The lane keeps its own
read pointer (``head``), because the grants to one lane read its entries in
order. The read data are registered above the lane and again at the east end
(``u_md_rec.read_valid_q`` and ``read_data_q``, the four lanes merged by an OR),
and the slot clock gates of the output buffer take their enables from there.
Counted from the edge a that sets a grant:

=======  ==========  ==========================================================
Edge     Place       Step
=======  ==========  ==========================================================
a        east end    grant register set, ``reserved`` raised
a + 1    above lane  ``read_enable_q`` set
a + 2    above lane  macro read at ``head``, ``head`` advanced
a + 3    above lane  read data register and ``read_valid`` set
a + 4    east end    ``read_valid_q`` and ``read_data_q`` set
a + 5    east end    output buffer slot written, its count raised
a + 6    east end    output register loaded at the earliest, ``reserved`` lowered
=======  ==========  ==========================================================

``reserved`` counts every record from its grant until the output register
takes it, so it is never below the number of records in the output buffer.
Grants stop at four, and the buffer of four slots cannot overflow. A record
holds its place for six edges at least, so with ``md_rec_ready`` high the four
places carry four records in every seven cycles. Each lane makes at most one
record per block of 16 cycles on average, one record in four cycles for the
engine, so the port keeps up with the lanes with room to spare. A miss that
closes an extent makes two records in one block, and the lane queues take up
such pairs. With ``md_rec_ready`` low
the loop fills the buffer and the output register, and five records wait
beyond the queues as before.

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
rises only on every second core edge and would miss a one-cycle strobe.

A counter read is pipelined so that no path crosses the band through logic.
The register block decodes the read address into a one-hot select of the 32
counter words and registers it (``counter_select``) at the ``reg_clk`` edge R
at which the idle register block first sees ``arvalid``. ``arready`` is then
high for one ``reg_clk`` cycle, and the address is transferred at R + 2.
Counted in core edges from R, each column of the band
(lane n with slice n) registers its eight select bits at R + 1, picks its word
and registers it at R + 2 (``column_words[32n+31:32n]``), and the register
block registers the four column words at R + 3. The words are zero outside the
selected column, so an OR picks the value for ``rdata`` at R + 4, the
``reg_clk`` edge after the one that transfers the address, where ``rvalid`` is
set. The select is held until the next read starts. All bits of a word are
taken at one edge, so a read cannot tear, and it returns the counter as it
stood after edge R + 1, three core cycles before ``rvalid`` is set.

A ``COMMAND`` write sets a request in the ``reg_clk`` domain for one
``reg_clk`` cycle, and the core turns its rising edge into a pulse of one core
cycle. ``CONTROL`` and ``IDLE_LIMIT`` are ``reg_clk`` flops that the core reads
over the one-period path between the clocks. Each lane registers its own copy
of ``IDLE_LIMIT`` and of the flush and clear pulses, and each slice its own
clear pulse. Synthesis keeps these copies apart with a keep attribute, because
it had merged each set into one flop that drove all four columns across the
band (run R14).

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
300 ps (SS) behind its ``core_clk`` pin, so the top's registers must be clocked
that much after the tile pins. The top's tree is described in `Top clock tree`_
and its cost in `Clock insertion budget`_. Inside the tile, each way macro is
clocked through its own clock gate, which hangs on a copy of the leaf buffer
nearest the macro, so that the macro is clocked with the registers around it.

In ``shift`` mode ``scan_clk`` runs at 100 MHz on both clock ports, with
``scan_en`` and ``test_mode`` at 1. Every clock gate is a ``clock_gate``
wrapper of ``ICGx1_ASAP7_75t_L`` with its test enable driven by ``scan_en``.
Scan ports are declared in the RTL at both levels, with eight chains each. The
top threads chain k through ``u_tile0`` to ``u_tile3`` and then through its
own flops to ``scan_out[k]``.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's registers are grouped by the part of the tile that holds them (west channel, east
channel, the rows above the macros and the logic below them), and every clock gate is copied
once for each part that holds its registers, at the centre of those registers. The tree builder
then balances the gated branches against the free ones with chains of its root buffer
(BUFx12f), 50 of them in A0 and 68 in B0, and stacks each chain in one column beside its branch
point. In run R13, 22 of them stood within 7 um at the west edge of the east channel, where the
tile's worst drop was read (VSS 1.20%). The clock stage now moves each delay buffer, chain by
chain from its first buffer, to the nearest free spot clear of the macros where no other delay
buffer stands within one strap pitch (5.4 um) across the straps or 2.7 um along them. The chain
wires stay short, and the tree's spread at the clock stage grows from 49.6 to about 57 ps.

A gate copied into both channels but not above the macros has an enable net with sinks on either
side of the middle macro pair, which no horizontal layer below M5 crosses. Repair's buffering
does not see the macros, and in B0 it fed both channels' copies of a queue entry's gate from one
buffer in the east channel, so that the global route crossed the middle pair on 58 edges of no
capacity (run R18). The clock stage therefore feeds each channel's copies of such a gate from a
held buffer of their own at the channel's mouth below the macros (six enables in B0, none in A0,
where every gate with copies in both channels has one above the macros, whose enable crosses
there). Repair stops on a net that it must buffer and that feeds such a held buffer (R27:
RSZ-3006 in a trial layout); R25's B0 does not meet it.

On the global route's wires the route stage makes two corrections before repair. A clock gate
whose port registers stand more than 35 ps late is fed one level higher in the tree, and a way
macro whose write paths or clock-gate enable miss while its read paths have slack is clocked
later together with its gate, by buffers ahead of the gate, at most 45 ps and never so far that
its read paths keep less than 25 ps. The gate's enable comes from ``probe_soon``, and the gate
is clocked early because its macro needs its clock before the registers do.

Top clock tree
~~~~~~~~~~~~~~

The top's ``core_clk`` tree is built by our own script (``flow/dedup_top/clock.tcl``) and
balanced again on the global route's wires in the route stage
(``flow/dedup_top/balance.tcl``). Its structure follows the floorplan:

* A port buffer beside the west clock port drives a trunk along the bottom of the band to the
  point midway between the taps of the two middle tiles. From there an H-tree branches to the
  middle of each tile pair and on to one tap per tile column. Every arm below a branch point has
  the same length, and the buffers stand at most 40 um apart (``BUFx12f``).
* Each tap lies in the band 2 um west of its tile's clock pin. It drives the arm down the
  channel to the pin, the same length for every tile, and an arm to the middle of its column in
  the band.
* In the band each column has three delay chains of ``BUFx4``: a column chain, then one chain
  ahead of the column's clock gates and one ahead of its ungated registers and record macro
  clock gates. The tree builder clusters the sinks below each chain (at most 20 sinks and 30 um
  a cluster), so no leaf spans two columns.
* ``reg_clk`` has the same three chains beside the register block at the west end.
* A tile arm has a chain of its own at its tap.

The chains are set by measurement. The column chains and ``reg_clk``'s bring the mean arrival
of the top's registers to the tiles' registers, which is the tile pin's arrival plus the tile's
own mean latency from its timing views. The gate and register chains bring gated and ungated
registers level. Each clock gate also has a chain of its own ahead of its clock pin, which
brings the mean of its registers up to the latest gate of its column: the tree builder gives a
gate with more or wider-spread registers a deeper tree, and on R24's extracted layout the
gates' means lay 90 ps apart at SS while each gate's registers stayed within 10 ps of each
other. The tile chains bring the four tile pins level with the latest. Each chain is
judged by the sum of its errors at SS and FF. The clock stage sets the chains on placement
estimates. The route stage sets them again after its first global route, lengthening only, and
reroutes only the changed nets, so that the clock keeps the routes it was balanced on. The
tree's own buffers and nets are held (dont_touch) against repair.

The route stage clocks no register later than the tree does. A useful-skew step after its
repair pass (chains of ``BUFx4`` ahead of failing registers whose own paths had room, then hold
repair and a full reroute) read -49.3 ps on the repair's estimate and -116.0 ps after the
reroute, against -91.3 ps without it (R37).

The tile's tree is built by the tree builder on regions (``flow/dedup_tile/clock.tcl``) and
corrected on the global route's wires (``flow/dedup_tile/balance.tcl``), where the detours round
the way macros that the tree builder's straight estimates miss become visible:

* a clock gate whose port registers arrive more than 35 ps after the mean is fed from one level
  higher in the tree, if that leaves none of them more than 40 ps before it (R11f: the west
  result registers stood 80 ps late on routed wires against 26 ps on the estimate);
* a way macro whose write paths miss while its read paths have slack gets buffers ahead of its
  clock buffer, by half the difference at most, never more than 45 ps, and never so far that its
  read paths keep less than 25 ps before repair.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

At 5% OCV every 100 ps of clock below the common point of a path costs 5 ps on each side. The
tile's own insertion delay (294.9 ps at SS in its R07 views) lies below every common point at
the top, so it is paid on every crossing.

======================================  ========================  ================
Crossing                                Clock below the common    OCV cost at SS
                                        point, each side (SS)
======================================  ========================  ================
Tile n and the band above it            tile arm + tile, about    about 2 x 20 ps
                                        400 ps
Tile i and the band above tile j        about 550 ps              about 2 x 27 ps
``reg_clk`` and ``core_clk``            the whole of each tree,   about 2 x 40 ps
                                        about 800 ps
======================================  ========================  ================

The tile-to-band figure is what the column chains must match, so a shorter tile tree shortens
both sides. The descriptor and result hops across the die are the paths with the most clock
below the common point, which is why they take two registers (`Crossbar hop`_). Paths between
``reg_clk`` and ``core_clk`` have a full core period and stay inside the register block.

Measured on R32's routed A0 top (flow extraction, SS): the band's registers are brought to
about 860 ps, level with the tiles' registers, and a hop from tile 3's launch register to lane 0
shares only the trunk, about 240 ps, with its capture (24 ps return as reconvergence
pessimism). Launch late at 913.6 ps against 859.0 ps at mid-corner, and lane 0's result gate
early at 726.5 ps: the derates cost about 69 ps on that hop, against the 54 ps of the table.
The band's delay (the column chains, 8 or 9 buffers each, about 240 ps) lies below each
column's tap. Held in one chain ahead of a second trunk that serves only the band, it would be
common to every hop between columns and return about 24 ps more on each of them; the tile arms
keep their own trunk, so the crossings between a tile and the band stay as they are.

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

The tile is 113.40 x 156.06 um (17,697 um2, within the 1% that the outline
goal allows over the first outline of 17,544 um2 for the R11 revision), with a
core of 111.24 x 153.90 um inside a margin of 1.08 um. The netlist fills 49.95%
of the core at the start of placement. The width is set by the macro row of
four way macros in two facing pairs.

==========  ======  ================  ===========
Macro       x (um)  y (um)            Orientation
==========  ======  ================  ===========
``u_way0``  3.24    47.52 to 131.52   MY
``u_way1``  39.96   47.52 to 131.52   R0
``u_way2``  56.70   47.52 to 131.52   MY
``u_way3``  93.42   47.52 to 131.52   R0
==========  ======  ================  ===========

The row stands where B0 needs it, below B0's north edge by sixteen rows
(4.32 um) for the flops of the north pins and the macros' halo, so both
revisions share the macro row, the channels and the logic below them. In A0 the
strip above the row is 22.4 um. Each pair faces its pins into a channel of
20 um, and the middle two macros stand back to back. Every macro has a halo of
2.16 um.

Each channel holds only the way compare of its two macros. Its cells are found
by their input cone (the macros' read data and the read tag register, nothing
else) and fenced through global placement into the lower 40 um of the channel,
where the read data pins are. The merge, the queue's registered selection and
the pending queue sit just south of the macros, and the CRC fold fills the
southern part next to the ingest pins.

Tile B0
~~~~~~~

The core loses a strip of 16.47 um at the north, which raises the starting
utilization from 50% to 56% (`B0 strip`_). The tile is 113.40 x 139.59 um
(15,830 um2) and is floorplanned again from the A0 scan-inserted netlist. The
macro row and everything south of it keep their places. Only the crossbar pins
on the north edge move with the edge, and every other tile pin keeps its place
and layer.

With 8 um of rows above the macro row, against 24.5 um in A0, the placer puts
the first gates of ``probe_soon``'s late select (the insert read, which the
insert FIFO below the macros also takes) beside that FIFO, and ``probe_soon``
then runs down a channel and back up to the way gates' enables (R25: 452 ps
from the pin to way 0's enable, against 303 ps in A0, -68.7 ps at sign-off).
A fence for that logic through global placement and two ways of moving its
cells after global placement were tried and dropped (R27): each changed the
rest of the layout by more than the select gained (-82.3 and -85.3 ps on the
extracted route stage against R25's -62.4 ps; the fence -90.9 ps at global
route against -46.5 ps). The hop is B0's open class; the remedies
left are in the netlist (a gate enable that does not wait for ``probe_soon``,
or the late select kept as the last gate through synthesis).

Top A0
~~~~~~

The die is 498.312 x 201.690 um. The four tiles stand in a row along the south
edge at y = 4.32 um and x = 6.48, 130.464, 254.448 and 378.432 um, with
channels of 10.584 um, within the limit of 12 um. The tile origins lie on
multiples of 0.432 um across and 2.16 um up, where the sites, the rows and the
M1 to M5 tracks of both levels agree, so every tile pin lands on a top track.
The channel is the widest that keeps this spacing without passing 10.8 um.

Below the tiles, 3.24 um of rows, of which 2.16 um lie clear of the tiles'
halo, hold the buffers that every top port needs, because no top port may meet
a tile pin directly. A band of 40.23 um above the tiles, from y = 160.38 um to
the top of the core, holds over tile n the reorder buffer, coalescer and
record macros of lane n, the launch registers of tile n's crossbar hops (held
over the tile's north pins through global placement) and the slot and probe
registers of slice n. The two
record macros of a lane face each other across a 10.8 um channel over the
middle of its tile, at y = 170.64 to 198.64 um. The register block is at the
west end of the band and the metadata ports at the east end. The north edge
carries no pins.

Top B0
~~~~~~

The north edge moves south by the tile strip, and the band moves down with
it. The die is then 498.312 x 185.22 um.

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
     - 246 on M4 and M6 from y = 161.5 um
     - Kept, in the overlap of the two bands
   * - Top AXI4-Lite, clocks, resets and test
     - west
     - 128 on M4 and M6 from y = 161.5 um
     - Kept, in the overlap of the two bands

Scripts place every pin at a fixed offset from the south-west corner and never
spread pins in proportion to an edge. Every pin that B0 keeps lies below B0's
north edge in A0 already. The east and west pins of the top sit where the A0
and B0 bands overlap, from the top of the A0 tiles at y = 160.38 um to the B0
north edge at 185.22 um, a window of 24.84 um. They start at y = 161.5 um.

Routing layers
~~~~~~~~~~~~~~

The tile routes on M1 to M5 and blocks nothing above M5. The top routes on M1
to M7, and carries the crossbar and record buses over the tiles on M6 and M7.
M8 and M9 are kept for power.

Horizontal tracks are what the top runs short of. Over a tile only M6 runs east to west, and
over a record macro (which blocks M1 to M4) only M6 again, so the band's crossing buses, the
broadcast descriptors and results and the record words on their way to the arbiter at the east
end, meet M6 alone over the record macros of the middle lanes. The global router derates a
layer's tracks cell by cell and rounds down, so the stock 5% on M4 to M7 took 18% of M6's
tracks; those layers carry no cell pins and keep all of them now, and M2 keeps 80% (run R13).

Routed together with the signal nets, the clock nets were ripped up and detoured by the
router's congestion iterations: the band's clock arrived 440 ps later than the clock stage had
estimated (run R12). The route stage therefore routes the top's clock nets first, with every
signal net taken off its pins, and then routes the signal nets incrementally round them
(``clock_first`` in the top's setup, ``flow/lib/route.tcl``).

Where the band runs short of tracks, the global router carries band nets over a tile on M6 and
M7. Repair then buffers such a net along its route, the buffer lands on the tile, and detailed
placement took it to the nearest legal row: a channel (run R13, 380 ps in one 25 fF net through
two channels) or, with the channels blocked alone, the rows below the tiles (run R14, a
``BUFx16f`` at y = 4.1 um on a net between two band cells). The top's repair therefore keeps new
cells out of the channels below their top 10 um and lifts every new repair buffer that stands
between the tiles' south and north edges straight up to the band's bottom row before
legalization (``flow/dedup_top/keepout.tcl``, ``flow/lib/keepout.tcl``), at the route stage and
in the ECO. Hold buffers stay beside the pins they delay, and the cells that stood in the
channels before repair (the tiles' clock arms and the drivers of their side pins) stay there.

Inside the tile the way macros play the part of the tiles: no layer below M5 runs east to west
over them, so a net between the two channels goes round the macro row. Placement repair builds
its buffer trees on straight Steiner trees, and legalization pushes a buffer that lands on the
middle macro pair into the nearer channel, which is often the wrong one. In B0, whose rows above
the macro row are 16.4 um fewer, a write data buffer of ways 2 and 3 (east channel) stood 51 um
up the west channel and the bit reached the macros 198 ps after it left the logic below them
(run R21, -86.4 ps). B0's placement stage therefore moves each buffer or inverter whose wires,
counted round the macros, are 20 um or more longer than counted straight, to the point of a
2 um grid where they are shortest (``flow/dedup_tile/detours.tcl``): 85 cells on the same
netlist, and the global route before repair read -191.1 ps and TNS -29.3 ns where R21 read
-312.8 ps and -55.2 ns (run R23, flow figures). The route stage of B0 moves the buffers of
each of its repair passes in the same way before they are legalized: 6 and then 3 cells, and the
outputs whose repair buffers had run up one channel and back pass after the ECO stage (run R25).
A0, which meets timing, keeps its released placement; the same measure finds 120 such cells in
it.

Power grid
----------

Each level carries VDD and VSS only. Their static drops add, so the limit of
3% is shared out: 2.0% for the top and 1.0% inside each tile, which is 14 mV
and 7 mV of the 0.7 V at which the drop is analysed. The tile's analysis is fed
only where the top's via stacks land on its straps, and the top counts each
tile with the power of the tile's own run. The sizes below are derived from the
current that each part draws and are the same in A0 and B0.

Current
~~~~~~~

The figures come from the sign-off power of runs R07 (tile) and R09 (top),
with the way macro clock gated on access and the record macros' clocks gated on
read and write. Each kit macro charges 1.345 pJ on every clock edge, and
sign-off adds the stated macro power on top.

========================================  ==========  ==========  ==========
Load                                      Sign-off    Gated       Current
========================================  ==========  ==========  ==========
Way macro                                 4.84 mW     2.40 mW     3.43 mA
Tile logic south of the macro row         5.00 mW     5.00 mW     7.14 mA
Tile logic in the macro channels          1.06 mW     1.06 mW     1.51 mA
Tile                                      25.45 mW    15.69 mW    22.4 mA
Record macro                              6.02 mW     0.84 mW     1.20 mA
Band column: cells and two record macros  12.8-14 mW  2.5-3.6 mW  3.5-5.1 mA
Channels and port buffer rows             1.13 mW     1.13 mW     1.6 mA
Top with four tiles                       156.43 mW   75.9 mW     108 mA
========================================  ==========  ==========  ==========

The current is the same on both rails. In the tile, 61% of it enters over the
four way macros, spread evenly over their 84 um of height through the M4 bars.
Most of the rest is the CRC fold between x = 20 and 60 um south of the macros,
which reaches 7.7 uA/um2 in the rows next to the ingest pins. The north rows
draw almost nothing. At the top, the 40 VDD and 36 VSS bump sites carry 2.7 and
3.0 mA on average, and a bump over a tile about 3.2 mA.

Resistance
~~~~~~~~~~

Sheet resistances are the platform's wire values at each layer's minimum width,
and via resistances are per cut. The extraction rules give 0.338 and
0.356 ohm/sq for M8 and M9, but sign-off reads 0.401 ohm/sq for both, so we size
with 0.401.

=====  =========  =====  =========
Layer  ohm/sq     Via    ohm/cut
=====  =========  =====  =========
M1     1.268      V1-V3  17.2
M2     0.832      V4-V5  11.8
M3     0.654      V6-V7  8.2
M4     0.487      V8     6.3
M5     0.463
M6     0.380
M7     0.401
M8-M9  0.401
=====  =========  =====  =========

A 0.12 um M5 strap has 3.86 ohm/um and a 1.6 um M8 or M9 strap 0.25 ohm/um. A
stack from M8 to a tile or band strap has eight cuts on each of V5, V6 and V7,
which is 3.5 ohm, and each crossing of M8 and M9 has 196 cuts of V8.

Tile
~~~~

* M1 and M2 rails follow the rows. A pair of M5 straps, 0.12 um wide, stands
  every 5.4 um from x = 5.0 um (VSS, VDD 0.192 um east of it), over the macros
  and the channels alike, and crosses every M4 bar of the macros. The straps are
  the tile's supply pins.
* The top lands a stack on every strap every 10.8 um for each net, VSS at
  y = 2.16 + 10.8k um and VDD at 7.56 + 10.8k um. That is 300 VSS and 280 VDD
  landings.
* Over a way macro three straps of each net share its 3.43 mA, 13.6 uA/um each.
  Midway between landings 10.8 um apart they drop j r L^2 / 8 = 0.77 mV. At the
  earlier spacing of 21.6 um the drop was 3.1 mV, and twice that with the macro
  clocks free running. We halve the landing spacing rather than widen the
  straps, because M5 is the only tile layer that crosses the macros.
* Over the CRC fold a strap collects 14.6 uA/um on average, 0.82 mV between
  landings. The worst spot is the row next to the ingest pins, 6.5 um south of
  the first VDD landing, where about 3 mV is expected.
* The rails run at most 2.7 um to a strap. With the straps held ideal the
  estimate below gives 1.4 mV for VDD and 1.6 mV for VSS, so the straps and
  rails together stay within 5 mV of the 7 mV.
* Rows that end at a way macro's pin edge end 2.2 um from it, and the regular
  pair nearest that edge stands over the halo, outside the rows (x = 21.1,
  75.1 and 91.3 um). Those rows ran up to 5.3 um of rail to the next pair, and
  a branch buffer of the tree at such a row start dropped VSS by 7.04 mV
  (R15). A further pair stands 0.1 um inside each such row end (x = 22.24,
  75.70 and 90.85 um for VSS). It ties the rails of the whole channel together
  and is no supply pin, so the top lands no stack on it. With it the worst VSS
  drop fell to 3.35 mV, away from the channels (R18).
* The way macros' grid has no halo. With the halo of 2.16 um the rail along the
  row boundary at y = 60.48 um lost its vias under the macros, and the cells of
  that row were fed along 43 um of rail (the 1.21% of run R07).
* Each strap pin is cut into pieces of 5.4 um, cut midway between landings. The
  top's analysis draws a block's current at the centre of each pin shape, so a
  whole strap took its share at its midpoint, up to 5.4 um from a landing, and
  counted the strap's drop a second time (17 mV at the tiles' centres on this
  grid, and the 50 to 54 mV of run R09).

Top
~~~

* M9 straps, 1.6 um wide, stand every 10 um for each net, VDD at x = 5 + 10k um
  and VSS at x = 10k um. The pitch must be 50/(2m + 1) um to put every site of
  both staggered bump lattices on a strap of its own net. At 10 um the M9
  layer has about the sheet resistance of the M8 layer below it, where 16.7 um
  would give 4.2 ohm/sq. The M9 straps are the top's supply pins.
* M8 straps, 1.6 um wide, stand every 10.8 um for each net, VSS at
  y = 6.48 + 10.8k um and VDD 5.4 um above. The pitch is set by the tile's
  landings.
* The mesh then has 2.7 ohm/sq across and 2.5 ohm/sq upright. A resistor model
  of the mesh alone, with the loads of the table, gives 2.1 mV for VDD and
  4.6 mV for VSS. The VSS figure is worst at the east and west edges, 40 to
  50 um beyond the outer VSS bump columns. Straps of 1.2 um would give 6.1 mV
  and 2.0 um 3.7 mV.
* The band keeps its M5 pairs every 5.4 um, offset to stay 2 um clear of every
  record macro pin edge. They stop at a record macro: each macro has an M5 pair
  of its own, centred 2.4 um inside its outer edge (the edge without pins) and
  6.0 um from its pin edge, joined to every M4 bar of the macro and to the M8
  straps that cross it (two or three stacks of each net). Its M4 bars carry the
  macro's current at most 6 um to that pair. The grid therefore counts on the
  gated clocks, since a record macro with free-running clocks draws seven times
  as much.
* No other stack from M5 to M8 stands over a record macro's rows (and half an
  M8 pitch beyond them) within the macro or 1 um round it. The macros' outer
  edges fell on the band's pairs in three lanes, and the M6 landings of the
  stacks there left the router spacing violations beside the edges (R28); the
  signal wires that reach the pins of the mirrored macros met the landings of
  pairs 2.7 um inside those pin edges (R32). Taking out every stack within
  3.5 um of both edges, with no pair of the macro's own, left the macros fed
  along 0.12 um straps from beyond their rows (R34: 4.36% VDD, 5.96% VSS).
* The rows below the tiles lie under no mesh strap. A pair of M8 straps 0.48 um
  wide, VSS from y = 1.08 to 1.56 um and VDD from 2.56 to 3.04 um, feeds them.
  The width gives six rows of cuts on every level of their stacks, and their
  spacing of 1.0 um is what the deck asks of long M8 edges.
* Neither macro grid has a halo, for the same reason as in the tile: the rail
  along the band's bottom row boundary, y = 160.11 um, lost its vias above the
  tiles and read 21 mV.

Via stacks
~~~~~~~~~~

Read back from the grid database of run R09, each stack from M5 to M8 had an
M6 landing 1.536 um tall under the 1.6 um M8 strap, which breaks M6.W.2
(640 nm at most), and 21 rows of V7 cuts against 20 of V6. The outer V7 cuts
then had no M7 beyond them in either direction, which V7.M7.EN.1 flags. Every
stack is now held to eight rows of cuts at a pitch of 0.078 um. The M6 landing
is 0.600 um tall, and V6 and V7 have the same rows, so the M7 of the V6 array
encloses every V7 cut by 11 nm at both ends.

We checked the new stacks with the kit's deck on the M4 to M9 shapes of the top
grid alone, streamed from the grid database of a scratch floorplan. It finds
only V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which stock blocks break too.
The old grid gives 1,548 M6.W.2 markers in the same check, and one each of
M8.S.6 and M8.S.8 at pdngen's repair straps below the tiles. The old grid's
V7.M7.EN.1 markers do not show in this check, so only a DRC run on the routed
top can show them gone. The tile grid alone, M1 to M5, is clean.

A0 and B0
~~~~~~~~~

Every strap position counts from the die's south-west corner and does not
depend on the outline, so B0 keeps the M5 straps, the M8 straps up to its north
edge, the M9 straps and the landing points of A0. In B0 the record macros sit
lower against the fixed M8 straps, and the end of a record macro can lie up to
7.5 um beyond its last VDD strap, about 4.6 mV. The bump file of A0 also serves
B0, since every bump pad of A0 lies on the B0 die.

Estimates
~~~~~~~~~

We estimated the drop with analyze_power_grid on placed copies of the current
floorplans, built with these grid scripts. Each instance draws its sign-off
power of runs R07 and R09, scaled to the gated figures above, and sign-off's
resistances are used. The figures are estimates: the copies are placed only,
with no clock tree or repair, and the top sees each tile through the cut pins.

=================================================  =========  =========
Analysis                                           VDD        VSS
=================================================  =========  =========
Tile, straps held ideal                            0.20%      0.23%
Tile, fed at the landings                          0.67%      0.37%
Top, macro grids with a halo, whole tile pins      3.05%      1.15%
Top, final grid                                    0.68%      0.76%
Top, final grid, M8 and M9 at the rules' values    0.65%      0.72%
=================================================  =========  =========

The tile's worst point is the row next to the ingest pins and the top's worst
the east record macro (VDD) and the east port buffers (VSS).

Sign-off's ir check was also run on the routed tile of the build folder, whose
macro row stands at y = 47.52 um and whose clocks are gated (16.5 mW), with the
feed points of this grid. It passes at 0.63% (VDD) and 0.88% (VSS), worst at
the clock buffer in the east channel. That layout has the way macros' grid
without a halo but still whole strap pins. Sign-off has not judged the top's
drop or DRC on this grid, since both need a routed top.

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

Cell budget
~~~~~~~~~~~

The engine's total of about 104,000 cells stands, but its split does not. The
first plan guessed 22,000 cells a tile and 16,000 for the top. At
``QUEUE_DEPTH`` 8 synthesis gives about 18,000 a tile and 32,000 for the top,
because the top's counters, reorder buffers, coalescers, crossbar slots and the
register read multiplexer came to twice the guess, and the tile's queue to less.
The planned sizes are therefore 18,000 a tile and 32,000 for the top, counted as
synthesis writes them, before the flow adds tie cells, port and repair buffers
and the clock tree. Neither level is padded or cut to meet a split.

==========  ========  =========================  ==========================
Level       Plan      Synthesized, R07 and R09   Synthesized, R11
==========  ========  =========================  ==========================
Tile        18,000    18,100                     18,055
Top         32,000    31,936                     33,050
Engine      104,000   104,336                    105,270
==========  ========  =========================  ==========================

The R11 revision adds the launch registers of the crossbar hops (488 flops and
8 clock gates) and the reset gates that keep Icarus able to reset the netlist
(about 300 cells over both levels), 1.2% over the plan. The cells as routed are
counted by ``make check-figures``.

Tile area
~~~~~~~~~

=============================  ==================================  ===========
Item                           Arithmetic                          um2
=============================  ==================================  ===========
Way macros                     4 x 16.72 x 84.0                    5,617.9
Standard cells (R11 netlist)   8,550.6 - 5,617.9                   2,932.7
Instance area (run R11)                                            8,550.6
Core area at 50%               8,550.6 / 0.50                      17,101.2
=============================  ==================================  ===========

The macro row needs a halo of 2.16 um at each end, four macros of 16.72 um and
two channels of 20 um, with the middle pair back to back, which is 111.20 um.
Each macro is placed on the 0.054 um site grid, which makes the core
111.24 um wide. The core height is then 17,101.2 / 111.24 = 153.73 um, rounded
up to whole 0.27 um rows, 153.90 um (570 rows), and the utilization is 49.95%.
The margin of 1.08 um on each side makes the tile 113.40 x 156.06 um.

B0 strip
~~~~~~~~

At the same width, the core height that gives 56% is 8,550.6 / 0.56 / 111.24 =
137.26 um, rounded up to whole rows, 137.43 um, so the strip is 153.90 - 137.43 =
16.47 um and B0 starts at 55.93%. The macros sit as high as sixteen rows of the
north pins' flops and their own halo allow below the B0 north edge, on a 2.16 um
grid that puts their M4 pins on tracks, which gives y = 47.52 to 131.52 um in
both revisions and leaves 44.3 um of core south of their halos for the fold,
the merge and the queue.

Die
~~~

The tile pitch is 113.40 + 10.8 = 124.2 um rounded down to a multiple of
0.432 um, 123.984 um, which leaves channels of 10.584 um. The width is
4 x 113.40 + 3 x 10.584 = 485.35 um for the tiles and channels, plus 5.4 um
of core and the 1.08 um margin at each end, 498.312 um in all. The height is
4.32 um for the margin and the port buffer rows, 156.06 um for the tiles,
40.23 um for the band (40 um rounded up to whole rows) and the 1.08 um margin,
201.69 um in all (100,505 um2, within the outline goal of 100,830 um2), and
185.22 um in B0, whose tiles are 139.59 um tall.

The band must hold a 28 um record macro with its halos and the rows of crossbar
registers above the tile pins, which sets its height of about 40 um. The top's
32,313 cells of run R01, at the tile's 0.157 um2 a cell, are an estimated
5,100 um2, and its eight record macros 8 x 8.36 x 28.0 = 1,873 um2, against
about 29,700 um2 of die outside the tiles. The band is sized by the wiring of
the crossbars, not by area.

The east edge carries the 246 pins of the two metadata ports at a pitch of
0.09 um, from y = 161.5 to 183.55 um, inside the window of 24.84 um. They
alternate between M4 and M6, which gives each layer a pin every 0.18 um,
against track pitches of 48 and 64 nm. The west edge carries 128 pins at a
pitch of 0.16 um, from y = 161.5 to 181.82 um.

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
logic in the cycle is the 54-bit compare in the channel, the merge of bypass,
queue selection and channel result under registered selects, the priority of
four ways and a 48-bit select of four, about 15 gate levels as a plan
estimate. The queue's compares and its selection are taken out of this cycle
into the read cycle, with a bypass for the update written at the read edge.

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

The tile pitch is 123.984 um. A descriptor from tile 0 to the slots above
tile 3, or a result back, runs 3 x 124.0 = 372 um along the band plus the
distance from the pins into the band. With a tile flop at one end, the review
estimated that hop at 870 to 900 ps of the 1,000 ps period at the slow corner.
About 550 ps of clock lie below the common point on each side, which costs
about 55 ps at 5% OCV, so the hop from one end of the die to the other does not
close with one register.

Every descriptor and result hop therefore has two top registers. The launch
register stands in the band directly above the sending tile's north pins, and
the second register (the slot or the result register) above the receiving
tile. The long wire then runs between two registers of the band, and the tile's
north pins only reach the band above them. We register every hop and not only
the far ones:

* One launch register per sending tile serves all four receivers, and every
  lane has a receiver at least two tiles away, so registering only the far hops
  would save no flop and would add a bypass multiplexer.
* Every pair of lane and slice has the same round trip, so results for one lane
  still arrive at most one per cycle, and ``LANE_RT_MAX`` reads 11 without
  contention whichever slice answers.
* The tile is placed four times from one netlist, and its north pins see the
  same short load in every instance.

This costs 67 flops a lane and 55 a slice, each group behind one clock gate,
and the two cycles of round trip that were in reserve. The launch register of
a result decodes ``res_lane`` beside its tile, so the result register at the
far end takes a valid bit straight from a flop. The descriptor's slice is
compared at the slot instead, because a decoded valid bit that drove the slot's
clock gate directly would be named after that gate in the netlist. The
floorplan finds the registers of each hop by these names in the synthesized
netlist:

.. list-table::
   :header-rows: 1

   * - Hop, stage
     - Place
     - Flops
   * - Descriptor, first
     - Band above tile i
     - ``u_lane<i>.desc_launch_valid``, ``desc_launch_fp[64i+63:64i]``,
       ``desc_launch_seq[2i+1:2i]``
   * - Descriptor, second
     - Band above tile j
     - ``u_slice<j>.slot_valid[i]``, ``u_slice<j>.g_slot[i].*``
   * - Result, first
     - Band above tile j
     - ``result_launch_valid[4j+3:4j]``, ``result_launch_seq[2j+1:2j]``,
       ``result_launch_pba[48j+47:48j]``, ``u_slice<j>.result_launch_hit``
   * - Result, second
     - Band above tile i
     - ``u_lane<i>.result_valid``, ``u_lane<i>.result_seq``,
       ``u_lane<i>.result_hit``, ``u_lane<i>.result_pba``

The insert and record paths start or end at the east end of the band, where
the insert router, the record arbiter and the metadata ports sit. Each path
below runs about 450 um to or from lane 0 on one wire between two registers,
which is more than half the die.

.. list-table::
   :header-rows: 1

   * - Path
     - From, to
     - A further register
   * - Insert
     - Router output register at the east end, insert hop register above tile j
     - Safe. At most four inserts follow the fall of ``ins_ready`` into the
       insert buffer of eight, and one more register makes five, which fills it
       exactly.
   * - Insert ready
     - ``ins_ready`` of tile j, the router's copy at the east end
     - Needs a tile change. With a register in each direction six inserts can
       follow the fall, so ``ins_ready`` would have to fall at six free entries
       instead of five.
   * - Record credit
     - ``record_written`` above lane i, ``written_q`` at the east end
     - Safe. A later credit only delays the grant.
   * - Record grant
     - Grant register at the east end, ``read_enable_q`` above lane i
     - Added. The loop from grant to pop takes six edges with it and the read
       data register below, and the four entries of the output buffer carry
       four records in seven cycles, against one in four that the lanes make on
       average
       (`Record queue and arbiter`_).
   * - Record read data
     - Read data register above lane i, ``read_valid_q`` and ``read_data_q``
       at the east end
     - Added, in the same loop.

On the routed top of run R14 the grant and the record read data ran into the
read clock gates and the slot clock gates in the cycle of the long wire, and
the counter read ran through a 768-to-32 multiplexer that spanned the die
(`Counters and register block`_). These missed setup and now end in a register
on the far side. Apart from ``ins_ready``, the remaining paths run between two
registers of the band with no tile clock at either end, so we leave them with
one wire until the placed top gives their slack. A register in the middle of
the band would then go on the two safe paths, and on ``ins_ready`` with the
tile change that it needs.

Tile port budgets
-----------------

The tile is signed off alone, so its ports need budgets of their own. They
follow from the rule that every crossbar signal between tiles passes a top
register in the band above each of the two tiles. All figures are relative to
the mean clock arrival, with a period of 1.0 ns.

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
     - 0.32
     -
     - OR of the slot registers above the tile: flat timing of the routed top
       (R16) delivered it 184 to 282 ps after the tile's mean clock arrival;
       0.32 keeps 38 ps for a new top layout and gives the way gates' enables
       the rest (the budget was 0.40 up to R17)
   * - ``desc_*``, ``res_*``, north
     -
     - 0.60
     - Captured by the launch registers in the band above the tile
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

The tile drives its crossbar outputs within 0.60 ns, of which its output
register and pin wire use a small part. The descriptor and result pins reach
the launch registers directly above the tile in the remaining 400 ps, while
``ins_ready`` still runs to the east end. The top is timed with the tile's own
timing model, so that wire is checked there with the real clock-to-output of
the tile.

Budgets
-------

======================  ==============================================================
Item                    Plan
======================  ==============================================================
Cells                   104,000 synthesized, 18,000 a tile and 32,000 top (see `Cell budget`_)
Pending queue           ``QUEUE_DEPTH`` 8, within the allowed 8 to 24
Utilization             50% in A0, 56% in B0
Setup                   SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV, 10% on typical-only macros
Hold                    SS and FF, 8 ps uncertainty
Threshold voltage       SLVT at most 25% of cells, synthesis maps to LVT and RVT
Throughput              250 blocks per 1,000 cycles, every lane at full rate
Probe round trip        11 without contention, which is the limit
Static IR drop          2.0% at the top, 1.0% in each tile
Repair margins          at global route at both levels and in both outlines: setup 30 ps, slew
                        20%; hold 10 ps in the tile and 6 ps at the top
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
