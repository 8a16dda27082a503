Protocol models
===============

The ordering rules of the engine are checked in two Murphi models.
``model/messages.m`` follows the messages between the lanes, the probe crossbar,
the slice, the reorder buffers, the coalescers and the metadata engine.
``model/slice_pipeline.m`` follows one slice edge by edge as the RTL builds it,
with its way SRAMs, pending-update queue and insert FIFO. Both are run by
``make model`` (fragment ``model/model.mk``), which translates them with rumur,
compiles the verifier with ``cc -O2 -mcx16``, runs it on ``MODEL_THREADS``
threads (four unless set) and fails on any error, invariant violation or
deadlock. The same target runs the self
test of the Python reference model.

Results
-------

The figures below are from ``make model MODEL_THREADS=2`` on the shared build
machine. The whole target took 320 s with compilation. The liveness check of
the slice model runs on one thread after the search and takes about 100 s of
its 163 s.

================  ==========  =============  ========  ==========================
Model             States      Rules fired    Time      Result
================  ==========  =============  ========  ==========================
messages          18,201,240  112,682,158    150 s     no error, no deadlock
slice_pipeline    1,954,661   10,495,941     163 s     no error, liveness holds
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

The slice model follows the RTL of one slice edge by edge. One rule is one core
clock edge. The environment chooses, for each edge, the probe of the cycle after
next (so ``probe_soon`` is exact) and whether an insert enters the insert FIFO.
The state holds the registers of ``slice_arbiter``, ``pending_queue``,
``slice_decide`` and ``insert_stage`` under their RTL names, and each rule
updates them as the RTL does at that edge. These are the rules as built, for an
access latched at edge e:

- At most one access is latched at each edge, with a probe read first, then an
  insert read, then a drain write.
- An insert read needs, in the cycle before e, no probe present, ``probe_soon``
  low, no insert read latched at e - 1 (``insert_decide``), a FIFO that is not
  empty, and ``occupancy`` plus ``insert_stage_one`` below ``QUEUE_DEPTH``.
- A drain write needs no probe present, no insert read latched at e, none
  latched at e - 1 or e - 2 (``insert_decide``, ``insert_stage_one``), and a
  valid head entry. The head entry is written into its way at e.
- The head pointer advances at the edge of the drain write, so drains at
  successive edges take successive entries. The entry's valid bit clears and
  ``occupancy`` falls one edge later, so the leaving entry still counts against
  the queue room for one cycle.
- The match vectors of a read are computed in the cycle before e, one bit per
  way and queue entry, from the valid entries that hold the read's bucket. The
  entry whose valid bit clears at e is left out. The vectors are registered at
  e (``match_q``), and so is the entry that each way's vector names, as the
  queue holds it before e (the queue selection).
- The queue write of stage I2 at e, a merge or an allocation, is registered at
  e with its way and entry when its bucket is the read's (``bypass_q``). An
  allocated entry is also added to the match vectors from its way and slot
  (``fresh_q``), for the merge of a later stage I2.
- The decide cycle takes, for each way, the bypass if it names the way, else
  the queue selection, else the word read from the way macro.
- For an insert, stage I1 registers the merged valid bits, the tag compares,
  the age distances and the match vectors at e + 1. Stage I2 chooses the way and
  at e + 2 overwrites the entries that the registered match vector of that way
  names, or allocates an entry at the tail if it names none. The insert count
  increments at the same edge.
- The FIFO head is popped at e + 1, one edge after its insert read.

The model keeps a reference table to which every insert is applied when stage I2
decides it. Its checks are:

- Every probe decides, for every tag at once, the same hit and entry as the
  reference table. That table holds every insert decided before the probe's
  read, in order.
- Every insert reaches stage I2 with the valid bits, tag compares and age
  distances of the reference table.
- In every state, the valid queue entries over the SRAM give the reference
  table, so no update is lost.
- At most one valid queue entry holds a given bucket and way, and no decide
  cycle merges two entries into one way.
- An allocation never lands on a valid entry that is not leaving (queue
  overflow), and ``occupancy`` equals the number of valid entries.
- No rule reads an undefined value. Freed queue entries and idle registers are
  undefined, so a decide or a merge that used a freed entry would stop the run.
- From every state, a state with no insert waiting or in flight can be reached
  (liveness), so an insert always decides once probes leave gaps.

=====================  ===============================  ============================
Item                   Design                           Model
=====================  ===============================  ============================
Buckets, ways          256, 4                           2, 2
Tags                   54 bits                          3 values
Age, insert count      16 bits                          modulo 4
PBA                    48 bits                          the age stands for it
QUEUE_DEPTH            8                                2
Insert FIFO            8, ``ins_ready`` at 5 free       2, offered while not full
Inserts                unbounded                        6 after reset
=====================  ===============================  ============================

The age is the insert count at the write, so it identifies each write and the
model uses it in place of the PBA. Six inserts are enough to fill a bucket,
rewrite a tag, evict, wrap the count and fill the queue. A run with
QUEUE_DEPTH 3 explores 3,446,390 states in 305 s on two threads and also
passes. It is left out of ``make model`` to keep the run short.

Decisions
---------

Four rules of the slice need a reason, which the model gives.

- The head pointer advances at the edge of the drain write and the valid bit
  clears one edge later. A head that moved only with the valid bit would let
  the next edge drain the same entry again (case ``drain_twice``).
- Stage I2 uses the match vector registered in stage I1 and does not compare
  the queue again. This is safe because no drain is latched one or two edges
  after an insert read, so no entry named by the vector leaves before I2 writes
  it, and the entry that leaves at the read edge is not in the vector. A drain
  one edge after the insert read frees the entry before I2 merges into it, and
  a drain in the I2 cycle writes the macro at the same edge as the merge. Both
  lose the rewrite (case ``rewrite_across_drain``).
- The queue selection is registered at the read edge, so the write of stage I2
  at that same edge reaches the decide cycle only through the bypass. That
  holds for a merge as much as for an allocation. A merge changes an entry
  that the selection already holds with its old word (case
  ``merge_at_read_edge``).
- An insert takes effect when stage I2 decides it. With the ``probe_soon`` rule
  no probe read falls between an insert read and its decision, so the order of
  reads and the order of decisions are the same.

The models also showed these properties of the rules as they stand.

- Inserts read at one every two edges hold off every drain, so the queue fills
  with no probe at all. At QUEUE_DEPTH 3, an added invariant that the queue holds
  at most one entry fails after two inserts (edge 6), and one that the queue is
  never full fails after three (edge 8). The stage I1 term of the queue room
  then takes effect. Without it, an insert read with one entry valid and
  another insert in stage I1 overflows a queue of two.
- The queue logic needs a QUEUE_DEPTH of at least 2. At depth 1 the advanced
  head points at the leaving entry, which is drained twice, and ``occupancy``
  falls below zero. The parameter range of 8 to 24 is clear of this.
- Without the ``probe_soon`` rule every check still passes (2,445,353 states),
  but the order of reads and decisions then differs. A probe read at the edge
  after an insert read decides without that insert.
- Under the crossbar timing (one block per lane every 16 cycles, a slot wait of at
  most 3 cycles, fixed latency after the grant) the results of one lane return in
  block order. The ROB therefore only buffers blocks while the coalescer waits. The
  messages model takes this timing as given, by letting a lane send a descriptor only
  after its previous one has left the slot.

Counterexamples
---------------

Each model was also run on variants that break one rule, to see that the checks
catch it. Each trace is turned into a bench case, named here so that the bench can
take it.

============================  ===============  ============================================  ============
Case                          Model            Trace                                         Bench run
============================  ===============  ============================================  ============
``drain_twice``               slice_pipeline   With the head pointer moved only when the     evict
                                               valid bit clears, one entry is drained at
                                               two successive edges and ``occupancy``
                                               falls below zero.
``probe_after_insert``        slice_pipeline   Without the allocation bypass, a probe read   evict
                                               two edges after an insert read of the same
                                               bucket misses the entry allocated at its
                                               read edge.
``insert_pair_one_bucket``    slice_pipeline   Without the insert spacing rule, a second     evict
                                               insert of the same bucket is read one edge
                                               after the first and decides on the bucket
                                               without it. With the FIFO as built, the
                                               second read takes the same FIFO entry again.
``rewrite_across_drain``      slice_pipeline   A tag is inserted twice, two edges apart. A   evict
                                               drain one edge after the second read frees
                                               the first entry before stage I2 merges the
                                               rewrite into it.
``merge_at_read_edge``        slice_pipeline   With the bypass for allocations only, a tag   evict,
                                               inserted twice has its rewrite merged into    age_wrap
                                               its queue entry at the edge where a probe
                                               read of that bucket is latched. The probe
                                               decides with the first insert's PBA.
``rob_stop_margin``           messages         With the stop threshold equal to the ROB      backpressure
                                               size, a lane at full rate allocates an entry
                                               whose block has not retired.
``room_for_two``              messages         With room for one record, a hit after an      backpressure
                                               open extent and then a miss write three
                                               records into a queue of two.
============================  ===============  ============================================  ============

The trace of ``rewrite_across_drain`` comes from the slice model with the drain
rule relaxed to allow a drain one edge after an insert read. Every access is to
bucket B.

====  ==========================================================================
Edge  Event
====  ==========================================================================
1     An insert of tag T enters the FIFO.
2     Its insert read is latched.
3     A second insert of T enters the FIFO. Stage I1 of the first insert.
4     Stage I2 allocates entry 0 with age 0. The second insert read is latched,
      and the allocation bypass adds entry 0 to its match.
5     A drain of entry 0 is latched, one edge after the insert read. The way
      macro is written with age 0 and the head moves to entry 1. Stage I1 of the
      second insert registers the match on entry 0.
6     Stage I2 writes age 1 into entry 0 at the edge its valid bit clears. The
      macro keeps age 0 while the reference table holds age 1, and the merged
      table check fails.
====  ==========================================================================

The bench checks these cases by their outcome at the ports. The ``evict`` run
drives ``drain_twice``, ``insert_pair_one_bucket`` and ``rewrite_across_drain``
directly. Two tags are inserted back to back into one bucket (the bench checks
that the two inserts are taken in consecutive cycles), and one tag is inserted
twice back to back. The queue is then left to drain and every fingerprint is
probed, and each must hit with the PBA of its last insert. ``room_for_two`` is
driven directly by the ``backpressure`` run, in which one lane alternates hits
and misses with ``md_rec_ready`` low until its record queue fills.

Three more cases are checked directly.

- ``probe_after_insert``. The ``evict`` run takes, in every slice, one insert at
  offsets of -4 to +2 edges from the block's last beat, with the insert path
  idle and no other probe at the slice. Offsets up to +1 must hit and +2 must
  miss, as the interface specification states. With the bypass removed
  for probes alone, in a scratch copy of the RTL, the case fails in every slice.
- ``merge_at_read_edge``. With the bypass of merges removed, in a scratch copy
  of the RTL, the ``evict`` run fails (probes of tags that must have been
  evicted hit) and so does ``age_wrap``. An insert read at the edge of a merge
  then sees the old word of the merged way and chooses its way from it.
- ``rob_stop_margin``. The ``backpressure`` run drives one lane at a time at full
  rate with every block a miss and ``md_rec_ready`` low. The lane must stop
  between blocks after 54 to 59 blocks and must not stop earlier, and every
  record must leave once, in order, when ready returns. The RTL stops at 59.

Note that the reorder buffer's own stop condition (two blocks held) cannot be
reached at the ports in the design as built. The coalescer keeps writing records
while the record queue holds up to 61, and the record queue's threshold stops
the lane at 53, so the reorder buffer never holds two blocks. The condition is
kept as a margin, and a mutant on it would survive.

What the models leave out
-------------------------

- The table clear after reset, resets in general and the AXI4-Lite register block.
- The cycle timing of the crossbar, the result crossbar and the record arbiter. The
  messages model replaces it by the lane rule above and by ready flags in place of
  the ``ins_ready`` threshold and the record credits.
- The contents of the table in the messages model. Hit and extent continuation are
  chosen freely at retirement.
- Four ways, more than two buckets, queues deeper than two (three in a separate
  run) and more than six inserts in the slice model. The CRC, the insert rule on
  full-width ages and the record encoding are covered by the Python reference
  model and its self test.
- The split of the decide stage by place. The model registers the selected
  entry's tag where the RTL registers only its compare with the read's tag,
  and it takes the macro words whole where the RTL compares them in the macro
  channels.
- The way macro controls in the slice model. The model latches the access that
  the arbiter decides, and the late select on ``probe_soon`` in
  ``slice_arbiter`` gives the same enable, write and address for every case.
- The ``ins_ready`` threshold of the insert FIFO, the ``ev_insert`` and
  ``ev_evict`` pulses, and the lane and sequence fields of a result.
