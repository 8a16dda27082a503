Bahada-DDE design review
========================

Before design work started, the plan was read against the requirements by
reviewers who had no part in writing it. They worked concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below comes with the case that fails, and each was
checked against the kit's views before the plan was fixed. Findings R1 to R8
come from that review. A second reading of the plan against the requirements
gave P1 to P6. Faults found afterwards, while the design was built, are listed
as D1 to D5.

A covering test is a run of the testbench by name, the Murphi models
(``make model``), or one of the runs and scripts of the flow. Where a run has
not been made yet, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The kit's simulation model of ``fakeram_256x128`` ORs each write into
       the old word. An insert that evicts tag T1 for T2 leaves T1 OR T2 in the
       way, so a probe for T2 misses once the queue entry has drained, and the
       table clear cannot reset a valid bit. Gate simulation corrects the model,
       so RTL and netlist runs would disagree.
     - serious
     - Our own overwriting models of both macros, named as the macro model in
       every simulation.
     - ``evict`` (the new tag hits and the old one misses after the drain) on
       RTL. The netlist runs of the sign-off gate simulation are not yet run.
   * - R2
     - Counters and the round-trip maximum on ``reg_clk`` miss one-cycle core
       strobes. ``reg_clk`` rises on core edges 0, 2 and 4, so a strobe from
       edge 4 to 5 is never sampled. A lane at full rate strobes on one parity
       and counts every block or none, and a round trip of 9 reads 8 or 10.
     - serious
     - Counters and round-trip maxima are ``core_clk`` flops that the register
       block only reads. Commands reach the core as pulses of one core cycle.
     - ``counters``, ``round_trip``
   * - R3
     - The tile's clock, reset, scan, control and event pins were on its north
       edge, which moves about 17 um south in B0. Only crossbar pins may move,
       so the pin comparison between A0 and B0 fails on all of them.
     - serious
     - Only crossbar pins are on the north edge. The others are on the side
       edges below B0's north edge, at fixed offsets.
     - ``scripts/check_floorplan.tcl`` (pin sides) on the placed tile and top.
       The pin comparison of A0 and B0 is not yet run.
   * - R4
     - Four 16.72 um macros in two facing pairs with 20 um channels need
       106.88 um, but the tile was 105.3 um wide, and 84 um macros do not fit
       in the northern half of a 165.2 um tall tile. The die was built on that
       tile.
     - serious
     - The tile width is set by the macro row first, and the die follows from
       the tile, as derived in the specification (section Derived sizes and
       margins).
     - ``scripts/check_floorplan.tcl`` (utilization, keep-outs, macro
       orientation, channel width) on the placed tile and top
   * - R5
     - Every top port must meet a buffer, but the lane ports met the tile pins
       across a 2 um strip without rows. A buffer in the band costs about
       334 um of extra wire and about 220 ps of the 600 ps lane input budget.
     - minor
     - Rows in the strip below the tiles hold the top's port buffers.
     - Sign-off electrical check (port buffers) and lane port budgets on the
       top, not yet run
   * - R6
     - Every flop resets synchronously, so after an asynchronous reset
       assertion ``in_tready`` or ``md_ins_ready`` still reads 1 at the next
       edge, and a transfer completes into logic that resets at that edge.
     - minor
     - First fixed by gating ready and valid with the raw reset, which P3
       replaced.
     - ``core_reset``, ``reg_reset``, ``reset_both``
   * - R7
     - The 16-bit age taken from the slice's insert count wraps about every
       1.05 ms at full miss rate. With the smallest age as the oldest, a bucket
       then turns over only its newest way.
     - minor
     - The oldest way is the one with the largest (count minus age) modulo
       2^16. The interface specification states the wrap caveat.
     - ``age_wrap``
   * - R8
     - A hit that could not extend the open extent closed it but was itself in
       no record. 300 contiguous hits gave one record of 255 blocks and lost
       45.
     - minor
     - Such a hit opens a new extent of one block.
     - ``extent`` (300 hits give 255 and 45, and a PBA gap splits a run)
   * - P1
     - With ``md_rec_ready`` registered, the output register acts on the ready
       of the cycle before. When the metadata engine drops ready, the register
       loads the next record over one that was not taken, and when it raises
       ready again a record can be offered twice.
     - serious
     - ``md_rec_ready`` is used unregistered as the load enable of the output
       register, and the next record waits in a flop behind it.
     - ``backpressure``
   * - P2
     - The metadata outputs leave 350 ps inside the block. Counted from the
       clock port, the insertion delay of the clock tree across the die would
       come out of that time.
     - serious
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion delay is not taken from the 650 ps. The clock tree must keep
       the port registers within the skew bound of that mean, and the
       integration notes give the insertion delay that the SoC must balance.
     - Sign-off timing (clocks and port budgets) after the clock tree, not yet
       run
   * - P3
     - An asynchronous reset assertion reaches running logic at an untimed
       moment. Near a clock edge, one flop or port can see it and another not,
       so the host and the engine can disagree on whether a transfer
       completed.
     - serious
     - Both edges of each reset are sampled by plain synchronizer flops. Port
       valids and readys are cleared by the registered reset at the same edge
       as the logic behind them. The minimum reset lengths allow for the
       synchronizer.
     - ``core_reset``, ``reg_reset``, ``reset_both``
   * - P4
     - After a core reset in the middle of a block, the plan did not say how
       the lane frames the beats that follow. A host that resumes the block
       would have its tail taken as the start of a new block.
     - serious
     - A block whose ``tlast`` is not on its sixteenth beat is discarded
       through its ``tlast``, and the beat count restarts after a core reset.
     - ``core_reset``, ``framing``
   * - P5
     - The skew between the ``core_clk`` and ``reg_clk`` ports was in no
       budget. It shifts every one-period path between the clocks (counter
       reads, control and commands) for setup and for hold.
     - minor
     - A skew of at most 20 ps between the two ports is an SoC requirement in
       the integration notes. The SDC adds it to the setup and hold
       uncertainty between the clocks in both modes.
     - Sign-off timing with the SDC's uncertainty between the clocks, not yet
       run after the clock tree
   * - P6
     - The top's IR-drop analysis had no load for the tiles, so the drop on
       the M8 and M9 mesh over them would read too low.
     - minor
     - None needed. The sign-off tool counts each hardened tile instance at the
       top with the power of the tile's own run, its default for a hardened
       block. The tile's own analysis is fed at its M5 straps, where the top's
       vias land. To be confirmed at the first full top run.
     - Sign-off IR drop of both levels, not yet run
   * - D1
     - The first slice rules let a drain be latched one edge after an insert
       read. When the insert rewrote a tag whose entry was the queue head, the
       drain wrote the old word into the macro and freed the entry, and stage
       I2 then merged the rewrite into the freed entry, so the rewrite was lost
       (case ``rewrite_across_drain`` of the protocol models). A drain at the
       I2 edge lost it the same way.
     - serious
     - A drain waits two edges after an insert read, and the match vectors
       leave out the entry freed at the read edge. I2 then merges by the
       registered match vector without a second compare.
     - ``make model``, ``evict``
   * - D2
     - After a core reset ``md_ins_ready`` rose while the slices were still
       clearing their tables, so the port took inserts into logic that was
       clearing its table.
     - minor
     - ``md_ins_ready`` is held low until every tile reports ``clear_done``.
     - ``core_reset``
   * - D3
     - ``probe_soon`` arrives late from the OR of the slot registers above the
       tile and decided between an insert read and a drain before the macro
       enables, write enable and address. The path had only 0.5 ps of slack
       at synthesis, with no room for the placed wire.
     - serious
     - The arbiter prepares the macro controls for both values of
       ``probe_soon``, which selects between them last, at the macro pins.
     - Placed timing, run R02
   * - D4
     - Synthesis merged the reset registers of every top unit into one flop,
       placed about 400 um from the east ports. The gated ``md_rec_valid``
       missed setup by 71 ps at placement.
     - serious
     - Synthesis keeps the reset register of each unit, so each is placed
       beside the ports it gates.
     - Placed timing, run R03
   * - D5
     - A block that reached the coalescer in the cycle in which the open
       extent's idle time expired was taken one edge late, since the idle
       close took that cycle. With ``IDLE_LIMIT`` = 20 and blocks 21 edges
       apart, the second block was taken at L + 13, the third then extended
       its extent, and a flush at the edge of the idle close missed the block
       that the interface specification puts in the flushed extents.
     - serious
     - The idle close acts alone only in a cycle without a block at the head.
       A block in that cycle finds the expired extent not contiguous and
       closes it at the edge at which it is applied, as any other block that
       does not follow the extent.
     - ``idle_edge``

The review also estimated the longest crossbar hop, from one end of the die to
the other, at 870 to 900 ps of the 1,000 ps period at the slow corner. This is
not a fault, but the margin is small, so the plan allows a second register on
that hop (see the specification, section Crossbar hop). The other budgets were
recomputed and close: the decide stage, the CRC fold, the metadata and lane
ports, the round trip, the east and west pins in the overlap of the A0 and B0
bands, the channel width and the IR drop of 2.0% at the top.

Review of the decide split and the second crossbar register
-----------------------------------------------------------

Two later changes of the architecture were reviewed in the same way: the split
of the slice decide stage by place, with the queue selection registered at the
read edge and a bypass for the write of stage I2 at that edge, and the launch
register added to every descriptor and result hop. The way and record macros
are now clocked only on access. Findings S1 and S2 come from this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Each way macro's clock pin (25 fF) is driven by its ``way_ram`` gate
       alone, which the ``clock_gate`` wrapper makes an ``ICGx1``. The tile's
       clock stage takes the gate's clock input off the tree and feeds it from
       a leaf copy, so no tree is built behind the gate. On the last routed
       tile that holds these gates, OpenSTA on its extracted wires gives a gate
       delay of 124 to 149 ps and an edge of 188 to 218 ps at the macro clock
       pins at SS, and 125 to 140 ps at TT, against the 60 ps clock slew limit.
       The edge at the gate output (251 to 291 ps at SS) is also beyond the
       227 ps that the macro's Liberty tables cover. The gate delay is not in
       the decide stage budget, although the macro now launches one gate delay
       after the registers that the gate's input is balanced with.
     - serious
     - Each gated macro clock now drives its pin through a ``BUFx6f`` clock
       buffer beside the pin, held against repair: in the tile's clock stage
       for the way macros, and in the top's route stage for the 16 record
       macro clocks. The way macros' gates stay sinks of the register tree
       (fed from a leaf copy they clocked the macro 290 ps late, run R11).
     - The clocks check of the top's R12 run. The tile's R11 layout predates
       the buffer, and its next build carries it.
   * - S2
     - The protocol model notes (section Counterexamples) say that the
       ``evict`` run expects inserts at offsets up to 0 to hit and at +1 and +2
       to miss, as the interface specification states. With the launch
       register the interface specification gives T at or before L + 1 as
       seen, and the RTL sees it: the insert read is latched at L + 5, stage I2
       writes at L + 7, the edge of the probe read, and the bypass gives the
       hit.
     - minor
     - Notes corrected: offsets up to +1 hit and +2 misses.
     - ``evict``

We also worked the following cases through the RTL by hand and in a
randomized tile simulation (200,000 cycles a seed, 3 to 90 probes and 20 to 90
inserts in 100 cycles, two buckets and six tags, reset pulses in mid-traffic)
against a table to which every insert is applied at its read. No fault was
found in them. The simulation reported the lost merge bypass when that bypass
was removed in a scratch copy.

* A probe read at the edge of a merge or an allocation by stage I2 in its
  bucket and way, and two inserts of one bucket two edges apart.
* A drain of the entry that retires at the read edge, and drains at successive
  edges.
* A full queue with probes arriving (about 17,000 full cycles in a run), queue
  depths of 9 and 24, and the insert buffer's ready threshold (at most 6 of
  its 8 places used).
* A core reset between a read and its decision, and the table clear after it.
* The late select on ``probe_soon``, which drives the same macro controls and
  drain as the arbiter's own decision in every case.
* Read data are used only in the decide cycle, one edge after a read of all
  four ways. The table clear opens every way gate. With the macros clocked on
  access the models no longer turn read data unknown after an idle cycle, so
  the bench does not check this rule.

The second register gives a round trip of exactly 11 from every lane to every
slice (descriptor launch at edge 4, slot 5, probe register 6, read 7, decision
8, result launch 9, result register 10, reorder buffer 11). The ``probe_soon``
rule still holds, because the launch register sits in front of the slots. Each
slot is still free when written, and results for one lane still arrive one at
a time. The reorder buffer holds at most three blocks, and all launch
registers reset with their unit at the same edge as the tiles. The record
macros read and write on their own gated clocks, and their read data are used
only in the cycle after a read. No fault was found in these.

Review of the record path and counter read pipelining
-----------------------------------------------------

The routed top of run R14 missed setup on paths that crossed the die in one
cycle. The change that followed registers the record grant at the arbiter and
again beside each lane's macros, with a read pointer in each lane. It registers
the read data and valid at the record port before the slot write, and it
pipelines the counter read in each column. We reviewed it in the same way as
the earlier changes. Findings T1 to T3 come from this review. All three are
faults of the documents, and the RTL matches the latency tables of both.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The specification (section Record queue and arbiter) says that a
       credit is raised two edges after the record is written. With the
       record written into the macros at edge w, ``written_q`` is set at w,
       the credit at w + 1, the grant at w + 2, ``read_enable_q`` at w + 3,
       the macro read at w + 4 and ``md_rec_valid`` at w + 8. The credit comes
       one edge after the write, although the same sentence gives the read at
       w + 4 correctly.
     - minor
     - Fixed: the sentence now says one edge. The edge table below it, the
       ``LANE_RECORDS`` row and the latencies of the interface specification
       agree with the RTL.
     - None yet. Seen in a directed simulation of the record loop.
   * - T2
     - The interface specification (section Core reset) says that the
       counters read 0 while the core is in reset. A read now returns the
       count as it stood three core edges before ``rvalid`` is set, so with C
       the edge at which the reset clears the counters, a read whose
       ``rvalid`` is set at C + 1 or C + 2 returns the count from before the
       reset. In the counter read simulation, ``rvalid`` set at C + 2 gave 247
       for ``LANE_RT_MAX`` of lane 3. Before the change such a read gave 0.
     - minor
     - Fixed: sections Counters and Core reset now say that a read gives 0
       when its ``rvalid`` is set at C + 3 or later.
     - None yet
   * - T3
     - The interface specification (section Record port) says that, with
       ``md_rec_ready`` held high, waiting records are transferred one per
       cycle without gaps. A record holds its place from the grant until the
       output register takes it, so records that wait in the lane queues
       leave at four in seven cycles. With all four queues holding records
       and ``md_rec_ready`` raised after a long low stretch, the port
       transfers five records back to back, then none for three cycles, then
       four on and three off.
     - minor
     - The rate meets the lanes, which make at most one record in four
       cycles. Fixed: the sentence now covers only the records held by the
       port and gives four records in seven cycles for the rest.
     - None yet
   * - T4
     - None found in the record loop. Checked: the output buffer against
       ``reserved`` over the longer flight, ``md_rec_ready`` low for long
       stretches with all four queues full, core resets in mid-traffic, a
       grant in the cycle of a write, record order and ``md_rec_lane``, and
       the reset of each new register.
     - none
     - None needed
     - Randomized simulation of the four record queues, the arbiter and the
       record port (below)
   * - T5
     - None found in the counter read. Checked: torn words, reads across a
       counter clear, separate core and register resets, reads in the first
       cycle after each, ``rvalid`` and ``rdata`` held until ``rready``,
       back-to-back reads, and a write offered during a read.
     - none
     - None needed
     - Simulation of the register block and four columns (below)

The record loop simulation ran the four queues, the arbiter and the record port
on their own. Each lane wrote numbered records while its queue had room, at
rates up to one a cycle. ``md_rec_ready`` was random, held low for 100 to 400
cycles at a time, or held high, and 200 core resets fell in mid-traffic. Of
10,768 records, each lane's arrived in order with the right ``md_rec_lane``.
None was lost or repeated, and none written before a reset came out after it.
The output buffer never held more than four records, ``reserved`` was never
below its count, and credits, queue counts and ``reserved`` were 0 after each
drain. With every lane writing in every cycle, 4,000 records left in 7,000
cycles. The simulation reported errors when the reset of ``read_valid_q`` was
removed, and when grants were let through at five reserved.

The counter read simulation ran the register block with four ``lane_counters``
and eight slice counters under random events, checking each read against a
record of every counter at every core edge. Of 7,104 reads at random
addresses, each returned its word as it stood three core edges before
``rvalid`` was set, unmapped words returned ``SLVERR``, and ``rvalid`` and
``rdata`` held until ``rready``. About 2,000 counter clears, core resets and
register resets, in equal shares, fell at random times, and reads were often
offered in the first cycle after a reset. The simulation failed when the register
of the column words in the register block was removed. The testbench's
``framing,axil`` run covers a write offered with a read and a write offered
while a read response waits.

Synthesis of the top up to flop naming keeps four copies of ``idle_limit_q``,
of ``flush_q`` and of the lanes' ``clear_q``, and one ``clear_q`` in each
slice. The grant registers are named ``u_record_arbiter.g_lane[n].grant_q``,
so the east-end placement holds them. With the changed RTL, ten of the
testbench's twelve runs pass and the probe round trip stays at 11. The
``counters`` and ``round_trip`` runs fail because the testbench still expects
the old latencies. It measures 22 cycles from the last beat to the transfer of
a record, which the interface specification now gives, and it calibrates the
counter increments through reads, which now lag by two more core edges.
Gate simulation and placed timing of the change have not been run. The two
review simulations were run outside the repository and are not kept in it.
