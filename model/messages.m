-- SIZES

const
  LANES: 2;
  ROB_SIZE: 2;         -- indexed by the sequence number
  ROB_STOP: 1;         -- lane_stop at this ROB occupancy
  BLOCKS: 4;           -- block numbers are kept modulo this
  QUEUE_SIZE: 2;       -- record queue, room for the two records of one block
  EXTENT_MAX: 2;
  SKID_SIZE: 2;
  INSERT_FIFO: 2;

type
  lane_t: scalarset(LANES);
  seq_t: 0..ROB_SIZE-1;
  block_t: 0..BLOCKS-1;
  count_t: 1..EXTENT_MAX;

  rob_state_t: enum { Free, Waiting, Done };

  kind_t: enum { Extent, NewBlock };

  record_t: record
    lane: lane_t;
    kind: kind_t;
    first: block_t;
    count: count_t;
  end;

  probe_t: record
    valid: boolean;
    block: block_t;
  end;

  lane_state_t: record
    receiving: boolean;            -- beats of a block arriving
    finished: boolean;             -- block in the CRC pipeline
    next_block: block_t;
    rob: array [seq_t] of rob_state_t;
    retire_block: block_t;
    extent_open: boolean;
    extent_first: block_t;
    extent_count: count_t;
    queue: array [0..QUEUE_SIZE-1] of record_t;
    queue_count: 0..QUEUE_SIZE;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  slot: array [lane_t] of probe_t;
  fifo_count: 0..INSERT_FIFO;
  port_valid: boolean;
  port: record_t;                  -- east FIFO and md_rec register as one
  expected: array [lane_t] of block_t;
  insert_pending: boolean;
  skid_count: 0..SKID_SIZE;
  draining: boolean;

-- HELPERS

function seq_of(block: block_t): seq_t;
begin
  return block % ROB_SIZE;
end;

function rob_occupancy(lane: lane_t): 0..ROB_SIZE;
var occupied: 0..ROB_SIZE;
begin
  occupied := 0;
  for s: seq_t do
    if lanes[lane].rob[s] != Free then occupied := occupied + 1; endif;
  end;
  return occupied;
end;

function probe_waiting(): boolean;
begin
  return exists i: lane_t do slot[i].valid end;
end;

function in_flight(lane: lane_t; block: block_t): boolean;
begin
  return (BLOCKS + block - lanes[lane].retire_block) % BLOCKS
       < (BLOCKS + lanes[lane].next_block - lanes[lane].retire_block) % BLOCKS;
end;

function quiet(): boolean;
begin
  return !port_valid & !insert_pending & skid_count = 0
    & (forall i: lane_t do
         !lanes[i].receiving & !lanes[i].finished & rob_occupancy(i) = 0
         & lanes[i].queue_count = 0 & !lanes[i].extent_open
       end)
    & fifo_count = 0;
end;

-- MESSAGE RECEIVERS

procedure rob_allocate(lane: lane_t; seq: seq_t);
begin
  if lanes[lane].rob[seq] != Free then
    error "descriptor for an ROB entry that is still owned";
  endif;
  lanes[lane].rob[seq] := Waiting;
end;

procedure slot_write(lane: lane_t; block: block_t);
begin
  if slot[lane].valid then
    error "descriptor into a full crossbar slot";
  endif;
  slot[lane].valid := true;
  slot[lane].block := block;
end;

procedure rob_result(lane: lane_t; block: block_t);
begin
  if lanes[lane].rob[seq_of(block)] != Waiting then
    error "result for an ROB entry that sent no probe";
  endif;
  if !in_flight(lane, block) then
    error "result for a block that the ROB does not hold";
  endif;
  lanes[lane].rob[seq_of(block)] := Done;
end;

procedure queue_write(lane: lane_t; kind: kind_t; first: block_t; count: count_t);
var position: 0..QUEUE_SIZE;
begin
  position := lanes[lane].queue_count;
  if position = QUEUE_SIZE then
    error "record into a full record queue";
  endif;
  lanes[lane].queue[position].lane := lane;
  lanes[lane].queue[position].kind := kind;
  lanes[lane].queue[position].first := first;
  lanes[lane].queue[position].count := count;
  lanes[lane].queue_count := position + 1;
end;

procedure close_extent(lane: lane_t);
begin
  if lanes[lane].extent_open then
    queue_write(lane, Extent, lanes[lane].extent_first, lanes[lane].extent_count);
    lanes[lane].extent_open := false;
    undefine lanes[lane].extent_first;
    undefine lanes[lane].extent_count;
  endif;
end;

procedure fifo_push();
begin
  if fifo_count = INSERT_FIFO then
    error "insert into a full insert FIFO";
  endif;
  fifo_count := fifo_count + 1;
end;

-- START

startstate
begin
  for i: lane_t do
    lanes[i].receiving := false;
    lanes[i].finished := false;
    lanes[i].next_block := 0;
    for s: seq_t do
      lanes[i].rob[s] := Free;
    end;
    lanes[i].retire_block := 0;
    lanes[i].extent_open := false;
    undefine lanes[i].extent_first;
    undefine lanes[i].extent_count;
    undefine lanes[i].queue;
    lanes[i].queue_count := 0;
    expected[i] := 0;
    slot[i].valid := false;
    undefine slot[i].block;
  end;
  fifo_count := 0;
  port_valid := false;
  undefine port;
  insert_pending := false;
  skid_count := 0;
  draining := false;
end;

-- LANE INGEST

ruleset i: lane_t do

  -- lane_stop is sampled at the block boundary, so a block still in the CRC
  -- pipeline is not yet counted in the ROB occupancy.
  rule "block starts"
    !draining
    & !lanes[i].receiving
    & rob_occupancy(i) < ROB_STOP
    & lanes[i].queue_count = 0         -- two free records
  ==>
  begin
    lanes[i].receiving := true;
  end;

  rule "last beat"
    lanes[i].receiving & !lanes[i].finished
  ==>
  begin
    lanes[i].receiving := false;
    lanes[i].finished := true;
  end;

  -- A lane sends one descriptor per 16 cycles and a slot waits at most 3, so the
  -- previous descriptor of this lane has always left its slot.
  rule "descriptor"
    lanes[i].finished & !slot[i].valid
  ==>
  var block: block_t;
  begin
    block := lanes[i].next_block;
    rob_allocate(i, seq_of(block));
    slot_write(i, block);
    lanes[i].next_block := (block + 1) % BLOCKS;
    lanes[i].finished := false;
  end;

end;

-- PROBE CROSSBAR AND SLICES

-- From the grant on, the probe and its result move at a fixed latency, so the
-- grant and the result write are one step.
ruleset i: lane_t do
  rule "probe answered"
    slot[i].valid
  ==>
  begin
    rob_result(i, slot[i].block);
    slot[i].valid := false;
    undefine slot[i].block;
  end;
end;

-- Probes have priority over inserts.
rule "insert decided"
  fifo_count > 0 & !probe_waiting()
==>
begin
  fifo_count := fifo_count - 1;
end;

-- REORDER BUFFER AND COALESCER

-- The hit and whether it follows the open extent are chosen at retirement, since
-- the table contents are left to the slice model.
ruleset i: lane_t; hit: boolean; follows: boolean do
  rule "block retired"
    lanes[i].rob[seq_of(lanes[i].retire_block)] = Done
    & lanes[i].queue_count = 0         -- room for two records
  ==>
  var block: block_t;
  begin
    block := lanes[i].retire_block;
    if hit then
      if lanes[i].extent_open & follows & lanes[i].extent_count < EXTENT_MAX then
        lanes[i].extent_count := lanes[i].extent_count + 1;
      else
        close_extent(i);
        lanes[i].extent_open := true;
        lanes[i].extent_first := block;
        lanes[i].extent_count := 1;
      endif;
    else
      close_extent(i);
      queue_write(i, NewBlock, block, 1);
    endif;
    lanes[i].rob[seq_of(block)] := Free;
    lanes[i].retire_block := (block + 1) % BLOCKS;
  end;
end;

ruleset i: lane_t do

  -- Idle close and the flush command
  rule "extent closed"
    lanes[i].extent_open & lanes[i].queue_count < QUEUE_SIZE
  ==>
  begin
    close_extent(i);
  end;

end;

-- RECORD ARBITER AND PORT

ruleset i: lane_t do

  rule "record granted"
    lanes[i].queue_count > 0 & !port_valid
  ==>
  begin
    port := lanes[i].queue[0];
    port_valid := true;
    if lanes[i].queue_count > 1 then
      lanes[i].queue[0] := lanes[i].queue[1];
    else
      undefine lanes[i].queue[0];
    endif;
    undefine lanes[i].queue[1];
    lanes[i].queue_count := lanes[i].queue_count - 1;
  end;

end;

-- METADATA ENGINE

-- The engine is taken to hold the record port while its own insert waits, which
-- couples the two ports as tightly as a real engine could.
ruleset send: boolean do
  rule "record taken"
    port_valid & !insert_pending
  ==>
  var lane: lane_t;
  begin
    lane := port.lane;
    if port.first != expected[lane] then
      error "record out of block order";
    endif;
    expected[lane] := (expected[lane] + port.count) % BLOCKS;
    if port.kind = NewBlock & send then
      insert_pending := true;
    endif;
    port_valid := false;
    undefine port;
  end;
end;

rule "insert offered"
  insert_pending & skid_count < SKID_SIZE
==>
begin
  skid_count := skid_count + 1;
  insert_pending := false;
end;

rule "insert routed"
  skid_count > 0 & fifo_count < INSERT_FIFO
==>
begin
  fifo_push();
  skid_count := skid_count - 1;
end;

-- DRAIN

-- The hosts stop sending. Every step from here moves some block, record or insert
-- forward, so a state without an enabled rule is a deadlock.
rule "hosts stop"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

-- PROPERTIES

invariant "a waiting ROB entry has exactly one probe in flight"
  forall i: lane_t do forall s: seq_t do
    (lanes[i].rob[s] = Waiting) = (slot[i].valid & seq_of(slot[i].block) = s)
  end end;
