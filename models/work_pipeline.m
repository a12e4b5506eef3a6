-- Work request pipeline cycle by cycle: split, decide, miss buffer, gate
-- table, skid buffer, replay and rewind. One rule firing is one clk_core
-- cycle, and its parameters are that cycle's inputs.

const
  QUEUES: 2;
  INDICES: 6;        -- indices wrap at this value
  WINDOW: 5;         -- work requests a queue may have posted and not left east
  FETCH_DEPTH: 1;    -- work requests returned but not yet accepted
  PIPE_DEPTH: 2;     -- split to decide
  SKID_DEPTH: 4;     -- PIPE_DEPTH in flight, one at the east port, one replay
  SLOTS: 4;          -- miss buffer
  LIMIT: 1;          -- miss-buffer entries per queue
  GATES: 1;
  REPLAY_WAIT: 3;    -- cycles a ready replay may lose to decide

  -- rules under test
  DECIDE_PRIORITY: true;     -- one skid write a cycle, decide before replay
  GATE_RESERVATION: true;    -- split counts gates that requests in flight may take

type
  Queue: 0..QUEUES-1;
  Index: 0..INDICES-1;
  Slot: 0..SLOTS-1;
  GateSlot: 0..GATES-1;
  Position: 0..LIMIT-1;

  Request: record
    valid: boolean;
    queue: Queue;
    index: Index;
  end;

  Entry: record
    valid: boolean;
    queue: Queue;
    index: Index;
    position: Position;        -- older entries of its queue
    waiting: boolean;          -- fill outstanding
  end;

  Gate: record
    valid: boolean;
    queue: Queue;
    index: Index;
    rewound: boolean;
  end;

  Rewind: record
    valid: boolean;
    index: Index;
  end;

var
  fetch_index: array [Queue] of Index;
  rewind: array [Queue] of Rewind;
  fetched: Request;
  pipe: array [0..PIPE_DEPTH-1] of Request;
  entry: array [Slot] of Entry;
  gate: array [GateSlot] of Gate;
  skid: array [0..SKID_DEPTH-1] of Request;
  skid_count: 0..SKID_DEPTH;
  east_next: array [Queue] of Index;
  replay_wait: 0..REPLAY_WAIT;

-- FUNCTIONS AND PROCEDURES
function distance(a: Index; b: Index): Index;
begin
  return (a - b + INDICES) % INDICES;
end;

function entries_of(q: Queue): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if entry[s].valid & entry[s].queue = q then n := n + 1; endif;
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

function in_flight(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if pipe[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function in_flight_of(q: Queue): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if pipe[i].valid & pipe[i].queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function gated(q: Queue): boolean;
begin
  return exists g: GateSlot do gate[g].valid & gate[g].queue = q endexists;
end;

function free_gates(): 0..GATES;
var n: 0..GATES;
begin
  n := 0;
  for g: GateSlot do
    if !gate[g].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- a request in flight whose queue could be at the limit when it reaches decide
function may_need_gate(q: Queue; extra: 0..1): boolean;
begin
  return !gated(q) & entries_of(q) + in_flight_of(q) + extra > LIMIT;
end;

function gates_claimed(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if pipe[i].valid & may_need_gate(pipe[i].queue, 0) then n := n + 1; endif;
  endfor;
  return n;
end;

function replay_ready(s: Slot): boolean;
begin
  return entry[s].valid & !entry[s].waiting & entry[s].position = 0;
end;

procedure push_skid(r: Request);
begin
  assert skid_count < SKID_DEPTH "skid buffer overrun";
  skid[skid_count] := r;
  skid_count := skid_count + 1;
end;

-- CYCLE
ruleset fetch_queue: 0..QUEUES; hit: boolean; fill_return: 0..SLOTS; tx_ready: boolean do
  rule "cycle"
    fill_return = SLOTS | entry[fill_return].valid & entry[fill_return].waiting
  ==>
  var r: Request;
      q: Queue;
      s: Slot;
      g: GateSlot;
      found: boolean;
      held: 0..SLOTS;
      popped: 0..1;
      decide_to_skid: boolean;
      replayed: boolean;
      split: boolean;
      old: array [Slot] of Entry;
      old_gate: array [GateSlot] of Gate;
      old_skid: 0..SKID_DEPTH;
      old_flight: 0..PIPE_DEPTH;
      old_free: 0..SLOTS;
  begin
    old := entry;
    old_gate := gate;
    old_skid := skid_count;
    old_flight := in_flight();
    old_free := free_slots();

    -- split: reserve miss-buffer entries and skid room for everything in
    -- flight, and hold a request that may need a gate while none is free
    split := false;
    if fetched.valid & old_free >= old_flight + 1
       & old_skid - (tx_ready & old_skid > 0 ? 1 : 0) + old_flight + 2 <= SKID_DEPTH then
      split := true;
      if may_need_gate(fetched.queue, 1) then
        if GATE_RESERVATION then
          split := free_gates() > gates_claimed();
        else
          split := free_gates() > 0;
        endif;
      endif;
    endif;

    -- east port
    popped := 0;
    if tx_ready & skid_count > 0 then
      r := skid[0];
      assert r.index = east_next[r.queue] "request left east out of order or twice";
      east_next[r.queue] := (east_next[r.queue] + 1) % INDICES;
      for i: 0..SKID_DEPTH-2 do
        skid[i] := skid[i+1];
      endfor;
      undefine skid[SKID_DEPTH-1];
      skid[SKID_DEPTH-1].valid := false;
      skid_count := skid_count - 1;
      popped := 1;
    endif;

    -- decide, against the tables as they were at the start of the cycle
    decide_to_skid := false;
    r := pipe[PIPE_DEPTH-1];
    if r.valid then
      q := r.queue;
      found := false;
      for t: GateSlot do
        if old_gate[t].valid & old_gate[t].queue = q then
          found := true;
          g := t;
        endif;
      endfor;
      if found & r.index != old_gate[g].index then
        assert distance(r.index, east_next[q]) < WINDOW "dropped a request that had left";
      else
        if found then
          undefine gate[g];
          gate[g].valid := false;
        endif;
        held := 0;
        for t: Slot do
          if old[t].valid & old[t].queue = q then held := held + 1; endif;
        endfor;
        if held = LIMIT then
          found := false;
          for t: GateSlot do
            if !found & !gate[t].valid then
              found := true;
              g := t;
            endif;
          endfor;
          assert found "decide needs a gate and the gate table is full";
          gate[g].valid := true;
          gate[g].queue := q;
          gate[g].index := r.index;
          gate[g].rewound := false;
        elsif !hit | held > 0 then
          found := false;
          for t: Slot do
            if !found & !old[t].valid then
              found := true;
              s := t;
            endif;
          endfor;
          assert found "decide found the miss buffer full";
          entry[s].valid := true;
          entry[s].queue := q;
          entry[s].index := r.index;
          entry[s].position := held;
          entry[s].waiting := !hit;
        else
          push_skid(r);
          decide_to_skid := true;
        endif;
      endif;
    endif;

    -- replay into the skid tail, lowest ready slot first
    replayed := false;
    if !(DECIDE_PRIORITY & decide_to_skid) & old_skid - popped + old_flight + 1 <= SKID_DEPTH then
      for t: Slot do
        if !replayed & replay_ready(t) & old[t].valid then
          replayed := true;
          q := entry[t].queue;
          r.valid := true;
          r.queue := q;
          r.index := entry[t].index;
          push_skid(r);
          undefine entry[t];
          entry[t].valid := false;
          for u: Slot do
            if entry[u].valid & entry[u].queue = q then
              entry[u].position := entry[u].position - 1;
            endif;
          endfor;
          for h: GateSlot do
            if gate[h].valid & gate[h].queue = q & entries_of(q) = 0 then
              assert !rewind[q].valid "second rewind before the first was taken";
              assert !gate[h].rewound "queue rewound twice";
              gate[h].rewound := true;
              rewind[q].valid := true;
              rewind[q].index := gate[h].index;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- count cycles lost to decide's priority only, not to tx_ready low
    if replayed then
      replay_wait := 0;
    elsif decide_to_skid & old_skid - popped + old_flight + 1 <= SKID_DEPTH
          & exists t: Slot do replay_ready(t) & old[t].valid endexists then
      assert replay_wait < REPLAY_WAIT "replay starved by decide";
      replay_wait := replay_wait + 1;
    endif;

    -- fill return
    if fill_return != SLOTS then
      entry[fill_return].waiting := false;
    endif;

    -- split
    for i := PIPE_DEPTH-1 to 1 by -1 do
      pipe[i] := pipe[i-1];
    endfor;
    if split then
      pipe[0] := fetched;
      undefine fetched;
      fetched.valid := false;
    else
      undefine pipe[0];
      pipe[0].valid := false;
    endif;

    -- doorbell and host interface
    for p: Queue do
      if rewind[p].valid then
        fetch_index[p] := rewind[p].index;
        undefine rewind[p];
        rewind[p].valid := false;
      elsif fetch_queue = p & !fetched.valid & distance(fetch_index[p], east_next[p]) < WINDOW then
        fetched.valid := true;
        fetched.queue := p;
        fetched.index := fetch_index[p];
        fetch_index[p] := (fetch_index[p] + 1) % INDICES;
      endif;
    endfor;
  end;
endruleset;

-- START
startstate "start"
begin
  for q: Queue do
    fetch_index[q] := 0;
    east_next[q] := 0;
    rewind[q].valid := false;
  endfor;
  fetched.valid := false;
  for i: 0..PIPE_DEPTH-1 do
    pipe[i].valid := false;
  endfor;
  for s: Slot do
    entry[s].valid := false;
  endfor;
  for g: GateSlot do
    gate[g].valid := false;
  endfor;
  for i: 0..SKID_DEPTH-1 do
    skid[i].valid := false;
  endfor;
  skid_count := 0;
  replay_wait := 0;
end;

-- PROPERTIES
invariant "miss-buffer limit per queue"
  forall q: Queue do entries_of(q) <= LIMIT endforall;

invariant "one owner per position"
  forall s: Slot do forall t: Slot do
    (s != t & entry[s].valid & entry[t].valid & entry[s].queue = entry[t].queue)
      -> entry[s].position != entry[t].position
  endforall endforall;

invariant "one gate per queue"
  forall g: GateSlot do forall h: GateSlot do
    (g != h & gate[g].valid & gate[h].valid) -> gate[g].queue != gate[h].queue
  endforall endforall;

invariant "miss-buffer entries in index order"
  forall s: Slot do forall t: Slot do
    (entry[s].valid & entry[t].valid & entry[s].queue = entry[t].queue
     & entry[s].position < entry[t].position)
      -> distance(entry[s].index, east_next[entry[s].queue]) < distance(entry[t].index, east_next[entry[s].queue])
  endforall endforall;

liveness "block drains"
  !fetched.valid & in_flight() = 0 & skid_count = 0 & free_slots() = SLOTS
  & free_gates() = GATES
  & forall q: Queue do fetch_index[q] = east_next[q] & !rewind[q].valid endforall;
