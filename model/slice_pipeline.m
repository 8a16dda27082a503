-- SIZES

const
  BUCKETS: 2;
  WAYS: 2;
  TAGS: 3;
  AGES: 4;             -- insert count and age modulo this
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  INSERTS: 6;          -- inserts offered after reset

type
  bucket_t: scalarset(BUCKETS);
  way_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  age_t: 0..AGES-1;
  slot_t: 0..QUEUE_DEPTH-1;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    age: age_t;                    -- also stands for the PBA
  end;

  ways_t: array [way_t] of entry_t;

  slots_t: array [slot_t] of boolean;
  match_t: array [way_t] of slots_t;     -- one bit per way and queue slot

  pending_t: record                -- pending queue slot
    valid: boolean;                -- entry_valid
    bucket: bucket_t;
    way: way_t;
    tag: tag_t;
    age: age_t;
  end;

  retire_t: record
    pending: boolean;              -- retire_pending
    slot: slot_t;                  -- retire_slot
  end;

  fresh_t: record                  -- fresh_q, fresh_way_q, fresh_slot_q
    valid: boolean;
    way: way_t;
    slot: slot_t;
  end;

  bypass_t: record                 -- bypass_q, fresh_way_q, bypass_word_q
    valid: boolean;
    way: way_t;
    word: entry_t;
  end;

  probe_t: record
    valid: boolean;
    bucket: bucket_t;
  end;

  insert_t: record
    valid: boolean;
    bucket: bucket_t;
    tag: tag_t;
  end;

  kind_t: enum { Idle, ProbeRead, InsertRead };

  read_t: record                   -- read latched at the last edge
    kind: kind_t;                  -- probe_decide, insert_decide
    bucket: bucket_t;              -- way macro address
    tag: tag_t;                    -- read_tag of an insert
    match: match_t;                -- match_q
    select: ways_t;                -- queue selection, valid where selected
    bypass: bypass_t;
    fresh: fresh_t;
  end;

  stage_t: record                  -- insert stage I1
    valid: boolean;                -- stage_valid, insert_stage_one
    bucket: bucket_t;
    tag: tag_t;
    merged_valid: array [way_t] of boolean;
    tag_equal: array [way_t] of boolean;
    distance: array [way_t] of age_t;
    match: match_t;
  end;

var
  sram: array [bucket_t] of ways_t;
  queue: array [slot_t] of pending_t;
  head: slot_t;
  tail: slot_t;
  retire: retire_t;
  occupancy: 0..QUEUE_DEPTH;
  insert_count: age_t;
  fifo: array [0..FIFO_DEPTH-1] of insert_t;
  fifo_count: 0..FIFO_DEPTH;
  probe_now: probe_t;              -- probe_valid in this cycle
  probe_next: probe_t;             -- so probe_soon = probe_next.valid
  read: read_t;
  stage: stage_t;
  reference: array [bucket_t] of ways_t;
  probe_in: probe_t;               -- inputs of the edge being taken
  insert_in: insert_t;
  offered: 0..INSERTS;

-- QUEUE

function retiring(slot: slot_t): boolean;
begin
  return retire.pending & retire.slot = slot;
end;

function queue_word(slot: slot_t): entry_t;
var word: entry_t;
begin
  word.valid := true;
  word.tag := queue[slot].tag;
  word.age := queue[slot].age;
  return word;
end;

-- An entry that retires at the read edge is left out of the match.
function match_next(bucket: bucket_t): match_t;
var matches: match_t;
begin
  for w: way_t do
    for k: slot_t do
      matches[w][k] := queue[k].valid & !retiring(k)
                       & queue[k].bucket = bucket & queue[k].way = w;
    end;
  end;
  return matches;
end;

-- The entry that each way's match names, as the queue holds it before the edge.
function select_next(matches: match_t): ways_t;
var selection: ways_t;
begin
  undefine selection;
  for w: way_t do
    selection[w].valid := false;
    for k: slot_t do
      if matches[w][k] then
        selection[w] := queue_word(k);
      endif;
    end;
  end;
  return selection;
end;

function valid_count(): 0..QUEUE_DEPTH;
var total: 0..QUEUE_DEPTH;
begin
  total := 0;
  for k: slot_t do
    if queue[k].valid then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- Every valid entry counts, a retiring one included.
function table_view(bucket: bucket_t): ways_t;
var view: ways_t;
begin
  for w: way_t do
    view[w] := sram[bucket][w];
    for k: slot_t do
      if queue[k].valid & queue[k].bucket = bucket & queue[k].way = w then
        view[w] := queue_word(k);
      endif;
    end;
  end;
  return view;
end;

-- TABLE RULES

function probe_hit(ways: ways_t; tag: tag_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = tag end;
end;

function probe_way(ways: ways_t; tag: tag_t): way_t;
var chosen: way_t;
var found: boolean;
begin
  found := false;
  chosen := 0;
  for w: way_t do
    if !found & ways[w].valid & ways[w].tag = tag then
      chosen := w;
      found := true;
    endif;
  end;
  return chosen;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.tag = b.tag & a.age = b.age;
end;

function consistent(bucket: bucket_t): boolean;
var view: ways_t;
begin
  view := table_view(bucket);
  return forall w: way_t do same_entry(view[w], reference[bucket][w]) end;
end;

-- STAGE I2

-- Distances are kept only when the oldest way can be chosen.
function oldest_needed(): boolean;
begin
  return forall w: way_t do stage.merged_valid[w] & !stage.tag_equal[w] end;
end;

function choose_way(): way_t;
var chosen: way_t;
var found: boolean;
var oldest: age_t;
begin
  found := false;
  for w: way_t do
    if !found & stage.tag_equal[w] then
      chosen := w;
      found := true;
    endif;
  end;
  for w: way_t do
    if !found & !stage.merged_valid[w] then
      chosen := w;
      found := true;
    endif;
  end;
  if !found then
    chosen := 0;
    oldest := stage.distance[0];
    for w: way_t do
      if stage.distance[w] > oldest then
        chosen := w;
        oldest := stage.distance[w];
      endif;
    end;
  endif;
  return chosen;
end;

-- The facts that stage I1 registered must still describe the reference bucket.
function stage_current(): boolean;
var expected: entry_t;
begin
  for w: way_t do
    expected := reference[stage.bucket][w];
    if stage.merged_valid[w] != expected.valid then return false; endif;
    if stage.tag_equal[w] != (expected.valid & expected.tag = stage.tag) then
      return false;
    endif;
    if oldest_needed() & stage.distance[w] != (AGES + insert_count - expected.age) % AGES then
      return false;
    endif;
  end;
  return true;
end;

-- CLOCK EDGE

procedure edge();
var view: ways_t;
var decided: match_t;
var hits: 0..QUEUE_DEPTH;
var next_stage: stage_t;
var next_read: read_t;
var chosen: way_t;
var merge: boolean;
var allocate: boolean;
var insert_possible: boolean;
var drain_possible: boolean;
var insert_read: boolean;
var drain_write: boolean;
var next_valid: slots_t;
var old_head: slot_t;
begin
  -- DECIDE
  undefine next_stage;
  next_stage.valid := false;
  if read.kind != Idle then
    -- The update written at the read edge wins over the queue selection,
    -- which wins over the macro word.
    for w: way_t do
      hits := 0;
      for k: slot_t do
        decided[w][k] := read.match[w][k]
                         | (read.fresh.valid & read.fresh.way = w & read.fresh.slot = k);
        if decided[w][k] then
          hits := hits + 1;
        endif;
      end;
      if hits > 1 then
        error "two queue entries merged into one way";
      endif;
      if read.bypass.valid & read.bypass.way = w then
        view[w] := read.bypass.word;
      elsif read.select[w].valid then
        view[w] := read.select[w];
      else
        view[w] := sram[read.bucket][w];
      endif;
    end;

    -- A probe is checked for every tag at once, so it carries no tag.
    if read.kind = ProbeRead then
      for t: tag_t do
        if probe_hit(view, t) != probe_hit(reference[read.bucket], t) then
          error "probe hit differs from the table";
        endif;
        if probe_hit(view, t) then
          if view[probe_way(view, t)].age
             != reference[read.bucket][probe_way(reference[read.bucket], t)].age then
            error "probe PBA differs from the table";
          endif;
        endif;
      end;
    else
      next_stage.valid := true;
      next_stage.bucket := fifo[0].bucket;
      next_stage.tag := fifo[0].tag;
      for w: way_t do
        next_stage.merged_valid[w] := view[w].valid;
        next_stage.tag_equal[w] := view[w].valid & view[w].tag = read.tag;
      end;
      next_stage.match := decided;
      if forall w: way_t do view[w].valid & view[w].tag != read.tag end then
        for w: way_t do
          next_stage.distance[w] := (AGES + insert_count - view[w].age) % AGES;
        end;
      endif;
    endif;
  endif;

  -- STAGE I2
  merge := false;
  allocate := false;
  if stage.valid then
    if !stage_current() then
      error "insert decided on a stale bucket";
    endif;
    chosen := choose_way();
    merge := exists k: slot_t do stage.match[chosen][k] end;
    allocate := !merge;
  endif;

  -- ARBITRATION
  insert_possible := !probe_now.valid & read.kind != InsertRead & fifo_count > 0
                     & occupancy + (stage.valid ? 1 : 0) < QUEUE_DEPTH;
  drain_possible := !probe_now.valid & read.kind != InsertRead & !stage.valid
                    & queue[head].valid;
  insert_read := insert_possible & !probe_next.valid;
  drain_write := drain_possible & !insert_read;

  undefine next_read;
  if probe_now.valid | insert_read then
    if probe_now.valid then
      next_read.kind := ProbeRead;
      next_read.bucket := probe_now.bucket;
    else
      next_read.kind := InsertRead;
      next_read.bucket := fifo[0].bucket;
      next_read.tag := fifo[0].tag;
    endif;
    next_read.match := match_next(next_read.bucket);
    next_read.select := select_next(next_read.match);
    next_read.bypass.valid := stage.valid & stage.bucket = next_read.bucket;
    if next_read.bypass.valid then
      next_read.bypass.way := chosen;
      next_read.bypass.word.valid := true;
      next_read.bypass.word.tag := stage.tag;
      next_read.bypass.word.age := insert_count;
    endif;
    next_read.fresh.valid := allocate & stage.bucket = next_read.bucket;
    if next_read.fresh.valid then
      next_read.fresh.way := chosen;
      next_read.fresh.slot := tail;
    endif;
  else
    next_read.kind := Idle;
  endif;

  -- DRAIN WRITE
  if drain_write then
    sram[queue[head].bucket][queue[head].way] := queue_word(head);
  endif;

  -- QUEUE WRITE
  if merge then
    for k: slot_t do
      if stage.match[chosen][k] then
        queue[k].bucket := stage.bucket;
        queue[k].way := chosen;
        queue[k].tag := stage.tag;
        queue[k].age := insert_count;
      endif;
    end;
  endif;
  if allocate then
    if queue[tail].valid & !retiring(tail) then
      error "pending queue overflow";
    endif;
    queue[tail].bucket := stage.bucket;
    queue[tail].way := chosen;
    queue[tail].tag := stage.tag;
    queue[tail].age := insert_count;
  endif;
  if stage.valid then
    reference[stage.bucket][chosen].valid := true;
    reference[stage.bucket][chosen].tag := stage.tag;
    reference[stage.bucket][chosen].age := insert_count;
    insert_count := (insert_count + 1) % AGES;
  endif;

  -- VALID BITS AND POINTERS
  for k: slot_t do
    next_valid[k] := (queue[k].valid & !retiring(k)) | (allocate & tail = k);
  end;
  occupancy := occupancy + (allocate ? 1 : 0) - (retire.pending ? 1 : 0);
  for k: slot_t do
    queue[k].valid := next_valid[k];
    if !next_valid[k] then
      undefine queue[k];
      queue[k].valid := false;
    endif;
  end;
  if allocate then
    tail := (tail + 1) % QUEUE_DEPTH;
  endif;
  old_head := head;
  undefine retire;
  retire.pending := drain_write;
  if drain_write then
    retire.slot := old_head;
    head := (head + 1) % QUEUE_DEPTH;
  endif;

  -- INSERT FIFO
  if read.kind = InsertRead then
    for k: 0..FIFO_DEPTH-1 do
      if k + 1 < fifo_count then
        fifo[k] := fifo[k+1];
      else
        undefine fifo[k];
      endif;
    end;
    fifo_count := fifo_count - 1;
  endif;
  if insert_in.valid then
    offered := offered + 1;
    fifo[fifo_count] := insert_in;
    fifo_count := fifo_count + 1;
  endif;

  -- PIPELINE REGISTERS
  read := next_read;
  stage := next_stage;
  probe_now := probe_next;
  probe_next := probe_in;

  undefine probe_in;
  undefine insert_in;
end;

-- START

startstate
begin
  for b: bucket_t do
    for w: way_t do
      sram[b][w].valid := false;
      undefine sram[b][w].tag;
      undefine sram[b][w].age;
      reference[b][w] := sram[b][w];
    end;
  end;
  undefine queue;
  for k: slot_t do
    queue[k].valid := false;
  end;
  head := 0;
  tail := 0;
  undefine retire;
  retire.pending := false;
  occupancy := 0;
  insert_count := 0;
  undefine fifo;
  fifo_count := 0;
  undefine probe_now;
  probe_now.valid := false;
  undefine probe_next;
  probe_next.valid := false;
  undefine read;
  read.kind := Idle;
  undefine stage;
  stage.valid := false;
  undefine probe_in;
  undefine insert_in;
  offered := 0;
end;

-- EDGES

-- An insert is offered only while the FIFO has room before the edge, which
-- stands for ins_ready and the router's credit. A pop at the same edge makes
-- no room, as in the FIFO's push rule.
rule "edge"
  true
==>
begin
  probe_in.valid := false;
  insert_in.valid := false;
  edge();
end;

ruleset b: bucket_t do
  rule "edge with a new probe"
    true
  ==>
  begin
    probe_in.valid := true;
    probe_in.bucket := b;
    insert_in.valid := false;
    edge();
  end;
end;

ruleset b: bucket_t; t: tag_t do
  rule "edge with a new insert"
    fifo_count < FIFO_DEPTH & offered < INSERTS
  ==>
  begin
    probe_in.valid := false;
    insert_in.valid := true;
    insert_in.bucket := b;
    insert_in.tag := t;
    edge();
  end;
end;

ruleset b: bucket_t; t: tag_t; pb: bucket_t do
  rule "edge with a new insert and probe"
    fifo_count < FIFO_DEPTH & offered < INSERTS
  ==>
  begin
    probe_in.valid := true;
    probe_in.bucket := pb;
    insert_in.valid := true;
    insert_in.bucket := b;
    insert_in.tag := t;
    edge();
  end;
end;

-- PROPERTIES

invariant "the merged table equals the reference table"
  forall b: bucket_t do consistent(b) end;

invariant "at most one queue entry per bucket and way"
  forall j: slot_t do forall k: slot_t do
    (j != k & queue[j].valid & queue[k].valid) ->
    !(queue[j].bucket = queue[k].bucket & queue[j].way = queue[k].way)
  end end;

invariant "occupancy counts the valid entries"
  occupancy = valid_count();

liveness "every insert can decide"
  fifo_count = 0 & !stage.valid & read.kind != InsertRead;
