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
  index_t: 0..QUEUE_DEPTH-1;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    age: age_t;                    -- also stands for the PBA
  end;

  ways_t: array [way_t] of entry_t;

  match_t: record
    valid: boolean;
    index: index_t;
  end;

  matches_t: array [way_t] of match_t;

  pending_t: record                -- pending-update queue entry
    bucket: bucket_t;
    way: way_t;
    entry: entry_t;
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

  kind_t: enum { Idle, ProbeRead, InsertRead, DrainWrite };

  read_t: record                   -- latched at the last edge
    kind: kind_t;
    bucket: bucket_t;
    tag: tag_t;
    match: matches_t;
  end;

  stage_t: record                  -- insert stage I1
    valid: boolean;
    bucket: bucket_t;
    tag: tag_t;
    ways: ways_t;
    match: matches_t;
  end;

var
  sram: array [bucket_t] of ways_t;
  queue: array [index_t] of pending_t;
  head: index_t;
  count: 0..QUEUE_DEPTH;
  allocated: match_t;              -- entry allocated at the last edge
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

function present(index: index_t): boolean;
begin
  return (QUEUE_DEPTH + index - head) % QUEUE_DEPTH < count;
end;

function tail(): index_t;
begin
  return (head + count) % QUEUE_DEPTH;
end;

function queue_match(bucket: bucket_t): matches_t;
var matches: matches_t;
begin
  for w: way_t do
    matches[w].valid := false;
    undefine matches[w].index;
    for k: index_t do
      if present(k) & queue[k].bucket = bucket & queue[k].way = w then
        matches[w].valid := true;
        matches[w].index := k;
      endif;
    end;
  end;
  return matches;
end;

-- A queue entry overrides its SRAM word.
function table_view(bucket: bucket_t): ways_t;
var view: ways_t;
var matches: matches_t;
begin
  matches := queue_match(bucket);
  for w: way_t do
    if matches[w].valid then
      view[w] := queue[matches[w].index].entry;
    else
      view[w] := sram[bucket][w];
    endif;
  end;
  return view;
end;

-- INSERT RULE

function choose_way(ways: ways_t; tag: tag_t): way_t;
var chosen: way_t;
var found: boolean;
var span: age_t;
var oldest: age_t;
begin
  found := false;
  for w: way_t do
    if !found & ways[w].valid & ways[w].tag = tag then
      chosen := w;
      found := true;
    endif;
  end;
  for w: way_t do
    if !found & !ways[w].valid then
      chosen := w;
      found := true;
    endif;
  end;
  if !found then
    chosen := 0;
    oldest := (AGES + insert_count - ways[0].age) % AGES;
    for w: way_t do
      span := (AGES + insert_count - ways[w].age) % AGES;
      if span > oldest then
        chosen := w;
        oldest := span;
      endif;
    end;
  endif;
  return chosen;
end;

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

function same_ways(a: ways_t; b: ways_t): boolean;
begin
  return forall w: way_t do same_entry(a[w], b[w]) end;
end;

function consistent(bucket: bucket_t): boolean;
var view: ways_t;
begin
  view := table_view(bucket);
  return same_ways(view, reference[bucket]);
end;

-- CLOCK EDGE

procedure edge();
var view: ways_t;
var view_match: matches_t;
var next_stage: stage_t;
var next_read: read_t;
var chosen: way_t;
var new_entry: entry_t;
var merge: boolean;
var target: index_t;
var write_drain: boolean;
var slot: index_t;
begin
  -- decide the read latched at the last edge
  next_stage.valid := false;
  if read.kind = ProbeRead | read.kind = InsertRead then
    for w: way_t do
      view_match[w].valid := false;
      undefine view_match[w].index;
      if read.match[w].valid & present(read.match[w].index) then
        view_match[w] := read.match[w];
      elsif allocated.valid & queue[allocated.index].bucket = read.bucket
            & queue[allocated.index].way = w then
        view_match[w] := allocated;
      endif;
      if view_match[w].valid then
        view[w] := queue[view_match[w].index].entry;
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
      next_stage.bucket := read.bucket;
      next_stage.tag := read.tag;
      next_stage.ways := view;
      next_stage.match := view_match;
    endif;
  endif;
  if !next_stage.valid then
    undefine next_stage;
    next_stage.valid := false;
  endif;

  -- stage I2
  merge := false;
  if stage.valid then
    if !same_ways(stage.ways, reference[stage.bucket]) then
      error "insert decided on a stale bucket";
    endif;
    chosen := choose_way(stage.ways, stage.tag);
    new_entry.valid := true;
    new_entry.tag := stage.tag;
    new_entry.age := insert_count;
    if stage.match[chosen].valid & present(stage.match[chosen].index) then
      merge := true;
      target := stage.match[chosen].index;
    endif;
  endif;

  -- arbitration for this edge
  write_drain := false;
  undefine next_read;
  if probe_now.valid then
    next_read.kind := ProbeRead;
    next_read.bucket := probe_now.bucket;
    next_read.match := queue_match(probe_now.bucket);
  elsif !probe_next.valid & read.kind != InsertRead & fifo_count > 0
        & count + (stage.valid ? 1 : 0) < QUEUE_DEPTH then
    next_read.kind := InsertRead;
    next_read.bucket := fifo[0].bucket;
    next_read.tag := fifo[0].tag;
    next_read.match := queue_match(fifo[0].bucket);
  elsif !stage.valid & count > 0 then
    next_read.kind := DrainWrite;
    write_drain := true;
  else
    next_read.kind := Idle;
  endif;

  -- The head leaves the queue at the edge of its own write. The read latched at
  -- the previous edge has decided by then, and a later read finds it in the SRAM.
  slot := tail();
  if write_drain then
    sram[queue[head].bucket][queue[head].way] := queue[head].entry;
    if merge & target = head then
      error "merge into an entry that leaves the queue";
    endif;
    undefine queue[head];
    head := (head + 1) % QUEUE_DEPTH;
    count := count - 1;
  endif;

  -- queue write of stage I2
  allocated.valid := false;
  undefine allocated.index;
  if stage.valid then
    if merge then
      queue[target].entry := new_entry;
    else
      if count = QUEUE_DEPTH then
        error "pending queue overflow";
      endif;
      queue[slot].bucket := stage.bucket;
      queue[slot].way := chosen;
      queue[slot].entry := new_entry;
      count := count + 1;
      allocated.valid := true;
      allocated.index := slot;
    endif;
    reference[stage.bucket][chosen] := new_entry;
    insert_count := (insert_count + 1) % AGES;
  endif;

  -- pipeline registers
  read := next_read;
  if read.kind != ProbeRead & read.kind != InsertRead then
    undefine read.bucket;
    undefine read.match;
  endif;
  if read.kind != InsertRead then
    undefine read.tag;
  endif;
  stage := next_stage;

  -- insert FIFO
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
    if fifo_count = FIFO_DEPTH then
      error "insert FIFO overflow";
    endif;
    fifo[fifo_count] := insert_in;
    fifo_count := fifo_count + 1;
  endif;

  -- probe inputs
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
  head := 0;
  count := 0;
  allocated.valid := false;
  undefine allocated.index;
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

-- The insert port stops at a full FIFO, which stands for ins_ready and the
-- router's credit.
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
  forall j: index_t do forall k: index_t do
    (j != k & present(j) & present(k)) ->
    !(queue[j].bucket = queue[k].bucket & queue[j].way = queue[k].way)
  end end;

liveness "every insert can decide"
  fifo_count = 0 & !stage.valid & read.kind != InsertRead;
