Protocol models
===============

The ordering rules of the engine are checked in two Murphi models before the RTL
relies on them. ``model/messages.m`` follows the messages between the lanes, the
probe crossbar, the slice, the reorder buffers, the coalescers and the metadata
engine. ``model/slice_pipeline.m`` follows one slice edge by edge, with its way
SRAMs, pending-update queue and insert FIFO. Both are run by ``make model``
(fragment ``model/model.mk``), which translates them with rumur, compiles the
verifier with ``cc -O2 -mcx16``, runs it on four threads and fails on any error,
invariant violation or deadlock. The same target runs the self test of the Python
reference model.

Results
-------

The figures below are from ``make model`` on the shared build machine, with four
verifier threads.

================  ==========  =============  ========  ==========================
Model             States      Rules fired    Time      Result
================  ==========  =============  ========  ==========================
messages          18,201,240  112,682,158    95 s      no error, no deadlock
slice_pipeline    924,107     5,174,403      64 s      no error, liveness holds
================  ==========  =============  ========  ==========================

Messages model
--------------

The model has two lanes and one slice, so that every pair of probes meets in the
crossbar. Each lane has its ingest, its reorder buffer (ROB), its coalescer and its
record queue. The metadata engine takes records from the record port and may answer
a new-block record with an insert, which goes through the skid buffer and the
insert router into the slice insert FIFO. The rules are untimed: each rule is one
message moving one step, and any interleaving is allowed.

A message that its receiver does not expect stops the run with an error: a
descriptor for an ROB entry that is still owned, a descriptor into a full crossbar
slot, a result for an entry that sent no probe or for a block the ROB does not hold,
a record into a full record queue, an insert into a full insert FIFO, and a record
that reaches the metadata engine out of block order. Two lane properties are
checked in every state:

- Ownership. An ROB entry waits for a result exactly when one probe with its
  sequence number is in flight.
- Order. The metadata engine checks that the first block of every record follows
  the last block of the previous record of that lane.

Deadlock is checked with a drain rule. At any point the hosts may stop sending, after
which every rule moves some block, record or insert forward. The model returns to
normal operation only from a state in which every buffer is empty, so a state with
no enabled rule is a deadlock and rumur reports it. The metadata engine is taken to
hold the record port while its own insert waits, which is the tightest coupling of
the two ports that a real engine could have.

The sizes are scaled down from the design as follows.

=====================  =============  =======
Item                   Design         Model
=====================  =============  =======
Lanes, slices          4, 4           2, 1
ROB entries, stop at   4, 2           2, 1
Record queue, stop     64, 12 free    2, 2 free
Extent limit           255            2
Insert skid, FIFO      2, 8           2, 2
=====================  =============  =======

The ROB keeps the margin of the design. ``lane_stop`` is sampled at a block boundary,
while the previous block is still in the CRC pipeline and not yet counted, so the
ROB holds one block more than the stop threshold (three in the design, two in the
model).

Slice pipeline model
--------------------

One rule is one core clock edge. The environment chooses, for each edge, the probe
of the cycle after next (so ``probe_soon`` is exact) and whether an insert enters
the FIFO. The model then does what the slice does at that edge: the decide of the
read latched at the previous edge, stage I2 of an insert, the arbitration of probe
read, insert read and drain write with the priority and stalls of the slice
specification, the SRAM write of a drain, the queue write of stage I2 (merge in
place or allocation at the tail) and the allocation bypass into the decide of the
next read.

The model keeps a reference table to which every insert is applied when stage I2
decides it. Its checks are:

- Every probe decides, for every tag at once, the same hit and entry as the
  reference table.
- Every insert reaches stage I2 with the same ways as the reference table.
- In every state, the queue over the SRAM gives the reference table (an entry must
  not leave the queue before its write).
- At most one queue entry holds a given bucket and way.
- The queue and the insert FIFO never overflow.
- From every state, a state with no insert waiting or in flight can be reached
  (liveness), so an insert always decides once probes leave gaps.

=====================  ===============  ============================
Item                   Design           Model
=====================  ===============  ============================
Buckets, ways          256, 4           2, 2
Tags                   54 bits          3 values
Age, insert count      16 bits          modulo 4
PBA                    48 bits          the age stands for it
QUEUE_DEPTH            16               2
Insert FIFO            8                2
Inserts                unbounded        6 after reset
=====================  ===============  ============================

The age is the insert count at the write, so it identifies each write and the model
uses it in place of the PBA. Six inserts are enough to fill a bucket, rewrite a tag,
evict and wrap the count. A run with QUEUE_DEPTH 3 explores the same 924,107 states.

Decisions
---------

The slice specification was ambiguous or wrong in three places, and the model
settles them as follows.

- A drained entry leaves the queue at the edge of its SRAM write. Removal one edge
  later lets the next drain pick the same head again, and the removal after it then
  drops the following entry without a write (case ``drain_twice``). The read
  latched one edge before the write decides before that edge, so it still sees the
  entry. The later removal also passes if no drain is latched at the edge after a
  drain and a merge into the leaving entry allocates a new entry instead.
- Stage I2 merges into the matched queue entry only if that entry is still in the
  queue in the I2 cycle, otherwise it allocates a new entry. A merge into the
  registered index alone loses the update when the entry has drained between the
  insert read and I2 (case ``rewrite_across_drain``).
- An insert takes effect when stage I2 decides it. With the ``probe_soon`` rule no
  probe read falls between an insert read and its decision, so the order of reads
  and the order of decisions are the same.

The models also showed three properties of the rules as they stand.

- With the ``probe_soon`` rule, the edge after every insert read is free of probes
  and inserts, so the drain always runs there. The queue then never holds more than
  one entry, which was checked with an extra invariant at QUEUE_DEPTH 3. A depth of
  2 already allows one insert read every two cycles. The term for stage I1 in the
  queue-full rule and the stage I1 condition of the drain never take effect.
- Without the ``probe_soon`` rule every check still passes (2,981,756 states), and
  the queue then fills under probe load.
- Under the crossbar timing (one block per lane every 16 cycles, a slot wait of at
  most 3 cycles, fixed latency after the grant) the results of one lane return in
  block order. The ROB therefore only buffers blocks while the coalescer waits. The
  messages model takes this timing as given, by letting a lane send a descriptor only
  after its previous one has left the slot.

Counterexamples
---------------

Each model was also run on variants that break one rule, to see that the checks
catch it, and the slice model was run with the drain removal one edge after the
write. Each trace is turned into a bench case, named here so that the bench can
take it.

============================  ===============  ============================================  ============
Case                          Model            Trace                                         Bench run
============================  ===============  ============================================  ============
``drain_twice``               slice_pipeline   One insert is allocated and drained. The      evict
                                               next edge drains the same head again and the
                                               removal after it finds the queue empty.
``probe_after_insert``        slice_pipeline   Without the allocation bypass, a probe read   evict
                                               two edges after an insert read of the same
                                               bucket misses the new entry.
``insert_pair_one_bucket``    slice_pipeline   Without the insert spacing rule, a second     evict
                                               insert of the same bucket is read one edge
                                               after the first and decides on the bucket
                                               without it.
``rewrite_across_drain``      slice_pipeline   A tag is inserted twice, two edges apart.     evict
                                               The first entry drains between the second
                                               read and its I2, and a blind merge loses the
                                               rewrite.
``rob_stop_margin``           messages         With the stop threshold equal to the ROB      backpressure
                                               size, a lane at full rate allocates an entry
                                               whose block has not retired.
``room_for_two``              messages         With room for one record, a hit after an      backpressure
                                               open extent and then a miss write three
                                               records into a queue of two.
============================  ===============  ============================================  ============

The bench cases check outcomes at the ports. For ``drain_twice`` and
``rewrite_across_drain``, inserts of one slice are sent back to back with no
probes, the queue is left to drain, and every fingerprint is then probed (each
hits with the PBA of its last insert). ``probe_after_insert`` and
``insert_pair_one_bucket`` are the adjacent probe and insert, and the two
back-to-back inserts of one bucket. ``rob_stop_margin`` and ``room_for_two`` hold
``md_rec_ready`` low with a lane at full rate and check that every record leaves
once and in block order.

What the models leave out
-------------------------

- The table clear after reset, resets in general and the AXI4-Lite register block.
- The cycle timing of the crossbar, the result crossbar and the record arbiter. The
  messages model replaces it by the lane rule above and by ready flags in place of
  the ``ins_ready`` threshold and the record credits.
- The contents of the table in the messages model. Hit and extent continuation are
  chosen freely at retirement.
- Four ways, more than two buckets, deeper queues and more than six inserts in the
  slice model. The CRC, the insert rule on full-width ages and the record encoding
  are covered by the Python reference model and its self test.
