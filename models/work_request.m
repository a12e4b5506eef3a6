-- Work request path as messages: fetch, lookup, decide, miss buffer, fills,
-- gate and rewind, skid buffer and the invalidation epochs.

const
  QUEUES: 2;
  REQUESTS: 3;       -- work requests posted per queue
  SLOTS: 3;          -- miss buffer
  LIMIT: 2;          -- miss-buffer entries per queue
  WAYS: 2;           -- one set
  KEYS: 2;
  FETCH_DEPTH: 2;    -- work requests returned but not yet accepted
  PIPE_DEPTH: 2;     -- split to decide
  SKID_DEPTH: 3;     -- in flight plus one replay slot
  INVALIDATIONS: 1;

  -- checks that must fail when switched off
  MARK_FILLS: true;
  EPOCH_WAIT: true;

type
  Queue: 0..QUEUES-1;
  Index: 0..REQUESTS-1;
  Count: 0..REQUESTS;
  Slot: 0..SLOTS-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Version: 0..INVALIDATIONS;

  Request: record
    queue: Queue;
    index: Index;
    epoch: boolean;
    fresh: Version;            -- oldest translation it may use
    hit: boolean;
    version: Version;          -- translation it carries
  end;

  Entry: record
    valid: boolean;
    request: Request;
    waiting: boolean;          -- fill outstanding
  end;

  FillState: enum { FILL_IDLE, FILL_SENT, FILL_READ };

  Fill: record
    state: FillState;
    key: Key;
    version: Version;
    marked: boolean;
  end;

  Line: record
    valid: boolean;
    key: Key;
    version: Version;
  end;

  Fetched: record
    queue: Queue;
    index: Index;
  end;

  Gate: record
    valid: boolean;
    index: Index;
  end;

  Rewind: record
    valid: boolean;
    index: Index;
  end;

  RingState: enum { RING_IDLE, RING_POSTED, RING_WAIT, RING_DRAIN };

var
  fetch_index: array [Queue] of Count;
  rewind: array [Queue] of Rewind;
  fetched: array [0..FETCH_DEPTH-1] of Fetched;
  fetched_count: 0..FETCH_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of Request;
  pipe_count: 0..PIPE_DEPTH;
  entry: array [Slot] of Entry;
  fill: array [Slot] of Fill;
  gate: array [Queue] of Gate;
  skid: array [0..SKID_DEPTH-1] of Request;
  skid_count: 0..SKID_DEPTH;
  east_next: array [Queue] of Count;
  line: array [Way] of Line;
  memory: array [Key] of Version;
  fresh: array [Key] of Version;
  epoch: boolean;
  ring: RingState;
  ring_key: Key;
  invalidations: 0..INVALIDATIONS;

-- FUNCTIONS AND PROCEDURES
-- Queue 0 posts keys 0, 1, 0 and queue 1 posts keys 1, 0.
function key_of(q: Queue; i: Index): Key;
begin
  if q = 0 then
    if i = 1 then return 1; else return 0; endif;
  endif;
  if i = 0 then return 1; else return 0; endif;
end;

function posted(q: Queue): Count;
begin
  if q = 0 then return REQUESTS; else return REQUESTS - 1; endif;
end;

function entries_of(q: Queue): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if entry[s].valid & entry[s].request.queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if !entry[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function epoch_in_block(e: boolean): boolean;
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].epoch = e then return true; endif;
  endfor;
  for s: Slot do
    if entry[s].valid & entry[s].request.epoch = e then return true; endif;
  endfor;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count & skid[i].epoch = e then return true; endif;
  endfor;
  return false;
end;

procedure push_skid(r: Request);
begin
  assert skid_count < SKID_DEPTH "skid buffer overrun";
  skid[skid_count] := r;
  skid_count := skid_count + 1;
end;

procedure drop(r: Request);
begin
  assert east_next[r.queue] <= r.index "dropped request already left east";
end;

-- DOORBELL AND HOST INTERFACE
ruleset q: Queue do
  rule "fetch"
    fetch_index[q] < posted(q) & fetched_count < FETCH_DEPTH & !rewind[q].valid
  ==>
  begin
    fetched[fetched_count].queue := q;
    fetched[fetched_count].index := fetch_index[q];
    fetched_count := fetched_count + 1;
    fetch_index[q] := fetch_index[q] + 1;
  end;

  rule "rewind"
    rewind[q].valid
  ==>
  begin
    fetch_index[q] := rewind[q].index;
    undefine rewind[q];
    rewind[q].valid := false;
  end;
endruleset;

-- SPLIT AND LOOKUP
-- The split stage reserves a miss-buffer entry and skid room for every
-- request in flight, so decide below never finds either one full.
rule "accept"
  fetched_count > 0
  & free_slots() > pipe_count
  & skid_count + pipe_count + 2 <= SKID_DEPTH
==>
var r: Request;
    k: Key;
begin
  r.queue := fetched[0].queue;
  r.index := fetched[0].index;
  k := key_of(r.queue, r.index);
  r.epoch := epoch;
  r.fresh := fresh[k];
  r.hit := false;
  for w: Way do
    if !r.hit & line[w].valid & line[w].key = k then
      r.hit := true;
      r.version := line[w].version;
    endif;
  endfor;

  for i: 0..FETCH_DEPTH-2 do
    fetched[i] := fetched[i+1];
  endfor;
  undefine fetched[FETCH_DEPTH-1];
  fetched_count := fetched_count - 1;

  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
end;

-- DECIDE
rule "decide"
  pipe_count > 0
==>
var r: Request;
    q: Queue;
    s: Slot;
    found: boolean;
    held: 0..SLOTS;
begin
  r := pipe[0];
  q := r.queue;
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;

  if gate[q].valid & r.index != gate[q].index then
    drop(r);
  else
    if gate[q].valid then
      undefine gate[q];
      gate[q].valid := false;
    endif;
    held := entries_of(q);
    if held = LIMIT then
      drop(r);
      gate[q].valid := true;
      gate[q].index := r.index;
    elsif !r.hit | held > 0 then
      found := false;
      for t: Slot do
        if !found & !entry[t].valid then
          found := true;
          s := t;
        endif;
      endfor;
      assert found "decide found the miss buffer full";
      entry[s].valid := true;
      entry[s].request := r;
      entry[s].waiting := !r.hit;
      if !r.hit then
        assert fill[s].state = FILL_IDLE "fill outstanding for a free slot";
        fill[s].state := FILL_SENT;
        fill[s].key := key_of(q, r.index);
        fill[s].marked := false;
        undefine entry[s].request.version;
      endif;
    else
      push_skid(r);
    endif;
  endif;
end;

-- CONTEXT MEMORY
-- Each slot's fill is read and returned on its own, so returns come back
-- in any order.
ruleset s: Slot do
  rule "memory read"
    fill[s].state = FILL_SENT
  ==>
  begin
    fill[s].state := FILL_READ;
    fill[s].version := memory[fill[s].key];
  end;

  rule "fill return"
    fill[s].state = FILL_READ
  ==>
  var w: Way;
      placed: boolean;
  begin
    assert entry[s].valid & entry[s].waiting "fill return for a slot that is not waiting";
    assert key_of(entry[s].request.queue, entry[s].request.index) = fill[s].key "fill data for another key";

    if !fill[s].marked then
      placed := false;
      for v: Way do
        if !placed & !line[v].valid then
          placed := true;
          w := v;
        endif;
      endfor;
      if !placed then
        w := fill[s].key;
      endif;
      line[w].valid := true;
      line[w].key := fill[s].key;
      line[w].version := fill[s].version;
    endif;

    entry[s].request.version := fill[s].version;
    entry[s].waiting := false;
    undefine fill[s];
    fill[s].state := FILL_IDLE;
  end;

  -- REPLAY
  rule "replay"
    entry[s].valid & !entry[s].waiting
    & skid_count + pipe_count + 1 <= SKID_DEPTH
    & !exists t: Slot do
        entry[t].valid & entry[t].request.queue = entry[s].request.queue
        & entry[t].request.index < entry[s].request.index
      endexists
  ==>
  var q: Queue;
  begin
    q := entry[s].request.queue;
    push_skid(entry[s].request);
    undefine entry[s];
    entry[s].valid := false;
    if gate[q].valid & entries_of(q) = 0 then
      assert !rewind[q].valid "second rewind before the first was taken";
      rewind[q].valid := true;
      rewind[q].index := gate[q].index;
    endif;
  end;
endruleset;

-- EAST PORT
rule "east"
  skid_count > 0
==>
var r: Request;
begin
  r := skid[0];
  assert r.index = east_next[r.queue] "request left east out of order or twice";
  assert r.version >= r.fresh "request accepted after an invalidation used the old translation";
  assert r.version >= fresh[key_of(r.queue, r.index)] "request left after the invalidation response with the old translation";
  east_next[r.queue] := east_next[r.queue] + 1;
  for i: 0..SKID_DEPTH-2 do
    skid[i] := skid[i+1];
  endfor;
  undefine skid[SKID_DEPTH-1];
  skid_count := skid_count - 1;
end;

-- INVALIDATION
-- Software changes the key's context, then sends the invalidation.
ruleset k: Key do
  rule "software changes key"
    ring = RING_IDLE & invalidations < INVALIDATIONS
  ==>
  begin
    memory[k] := memory[k] + 1;
    invalidations := invalidations + 1;
    ring := RING_POSTED;
    ring_key := k;
  end;
endruleset;

rule "invalidation arrives"
  ring = RING_POSTED
==>
begin
  for w: Way do
    if line[w].valid & line[w].key = ring_key then
      undefine line[w];
      line[w].valid := false;
    endif;
  endfor;
  if MARK_FILLS then
    for s: Slot do
      if fill[s].state != FILL_IDLE then fill[s].marked := true; endif;
    endfor;
  endif;
  ring := RING_WAIT;
end;

rule "epoch flips"
  ring = RING_WAIT & !epoch_in_block(!epoch)
==>
begin
  epoch := !epoch;
  ring := RING_DRAIN;
end;

rule "invalidation response"
  ring = RING_DRAIN & (!EPOCH_WAIT | !epoch_in_block(!epoch))
==>
begin
  fresh[ring_key] := memory[ring_key];
  undefine ring_key;
  ring := RING_IDLE;
end;

-- QUIESCENT
function quiescent(): boolean;
begin
  return fetched_count = 0 & pipe_count = 0 & skid_count = 0 & free_slots() = SLOTS
    & ring = RING_IDLE
    & forall q: Queue do east_next[q] = posted(q) & !gate[q].valid & !rewind[q].valid endforall;
end;

rule "idle"
  quiescent() & invalidations = INVALIDATIONS
==>
begin
end;

-- START
startstate "start"
  begin
    for q: Queue do
      fetch_index[q] := 0;
      east_next[q] := 0;
      rewind[q].valid := false;
      gate[q].valid := false;
    endfor;
    fetched_count := 0;
    pipe_count := 0;
    skid_count := 0;
    for s: Slot do
      entry[s].valid := false;
      fill[s].state := FILL_IDLE;
    endfor;
    for w: Way do
      line[w].valid := false;
    endfor;
    for k: Key do
      memory[k] := 0;
      fresh[k] := 0;
    endfor;
    epoch := false;
    ring := RING_IDLE;
    invalidations := 0;
  end;

-- PROPERTIES
invariant "miss-buffer limit per queue"
  forall q: Queue do entries_of(q) <= LIMIT endforall;

invariant "one fill per waiting slot"
  forall s: Slot do
    (fill[s].state != FILL_IDLE) = (entry[s].valid & entry[s].waiting)
  endforall;

invariant "gated index has not left east"
  forall q: Queue do gate[q].valid -> east_next[q] <= gate[q].index endforall;

invariant "cache holds no stale translation after a response"
  forall w: Way do line[w].valid -> line[w].version >= fresh[line[w].key] endforall;

liveness "block drains"
  quiescent();
