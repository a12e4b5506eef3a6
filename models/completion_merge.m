-- Completion merge cycle by cycle: buffer slots, per-queue lists,
-- round-robin release, full check with forwarded consumer updates, cancel
-- and restore, overflow and completion-queue reset. One rule firing is one
-- clk_core cycle, and its parameters are that cycle's inputs.

const
  CQS: 2;            -- one work queue each
  SLOTS: 3;
  CQ_SIZE: 1;        -- records per completion queue
  WRAP: 2;           -- producer and consumer indices wrap here
  SEQUENCES: 4;      -- arrival numbers wrap here

  DEAD_QUEUE: CQS;   -- a queue whose consumer never reads, CQS for none

  -- rules under test
  FORWARD_CONSUMER: true;    -- full check sees an update of the same cycle
  CANCEL_SAME_CYCLE: true;   -- cancel also takes the pick made in the check's cycle
  OVERFLOW: true;
  READY_FULL_BLOCKED: false; -- cpl_ready stays high when full with a blocked queue
  LIVE_NO_OVERFLOW: false;   -- check that live consumers never overflow

type
  Queue: 0..CQS-1;
  Slot: 0..SLOTS-1;
  Number: 0..WRAP-1;
  Sequence: 0..SEQUENCES-1;
  Length: 0..SLOTS;

  Held: record
    slot: Slot;
    sequence: Sequence;
  end;

  Stage: record
    valid: boolean;
    queue: Queue;
    held: Held;
  end;

  Update: record
    valid: boolean;
    consumer: Number;
  end;

var
  used: array [Slot] of boolean;
  list: array [Queue] of array [0..SLOTS-1] of Held;
  length: array [Queue] of Length;
  read: Stage;               -- slot and context read
  check: Stage;              -- full check and record west
  last: Queue;               -- round-robin pointer
  blocked: array [Queue] of boolean;
  overflow: array [Queue] of boolean;
  producer: array [Queue] of Number;
  consumer: array [Queue] of Number;     -- the block's flops
  host_consumer: array [Queue] of Number;
  update: array [Queue] of Update;       -- consumer update on its way
  arrival_next: array [Queue] of Sequence;
  release_next: array [Queue] of Sequence;
  lossy: array [Queue] of boolean;
  cpl_ready: boolean;

-- FUNCTIONS AND PROCEDURES
function records(q: Queue; c: Number): Number;
begin
  return (producer[q] - c + WRAP) % WRAP;
end;

function free_slots(): Length;
var n: Length;
begin
  n := 0;
  for s: Slot do
    if !used[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function any_blocked(): boolean;
begin
  return exists q: Queue do blocked[q] endexists;
end;

procedure push_front(q: Queue; h: Held);
begin
  assert length[q] < SLOTS "list longer than the buffer";
  for i := SLOTS-1 to 1 by -1 do
    if i <= length[q] then list[q][i] := list[q][i-1]; endif;
  endfor;
  list[q][0] := h;
  length[q] := length[q] + 1;
end;

procedure pop_front(q: Queue);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < length[q] then list[q][i] := list[q][i+1]; endif;
  endfor;
  undefine list[q][length[q]-1];
  length[q] := length[q] - 1;
end;

procedure free_slot(s: Slot);
begin
  assert used[s] "slot freed twice";
  used[s] := false;
end;

-- CYCLE
ruleset arrive: 0..CQS; consume: 0..CQS; deliver: 0..CQS; reset: 0..CQS do
  rule "cycle"
    (arrive = CQS | cpl_ready)
    & (consume = CQS | consume != DEAD_QUEUE & records(consume, host_consumer[consume]) > 0)
    & (deliver = CQS | update[deliver].valid)
    & (reset = CQS | reset != DEAD_QUEUE & overflow[reset] & length[reset] = 0
       & !(read.valid & read.queue = reset) & !(check.valid & check.queue = reset))
  ==>
  var q: Queue;
      c: Number;
      found: boolean;
      s: Slot;
      cancelled: Stage;
      picked: Stage;
      was_blocked: array [Queue] of boolean;
      seen: array [Queue] of Number;
  begin
    was_blocked := blocked;
    seen := consumer;

    -- consumer update from the doorbell unit
    if deliver != CQS then
      consumer[deliver] := update[deliver].consumer;
      undefine update[deliver];
      update[deliver].valid := false;
      if blocked[deliver] & !overflow[deliver] then blocked[deliver] := false; endif;
    endif;
    if FORWARD_CONSUMER then seen := consumer; endif;

    -- arbiter pick, made from the lists at the start of the cycle
    picked.valid := false;
    for k: 1..CQS do
      q := (last + k) % CQS;
      if !picked.valid & length[q] > 0 & (!was_blocked[q] | overflow[q]) then
        picked.valid := true;
        picked.queue := q;
        picked.held := list[q][0];
      endif;
    endfor;
    if picked.valid then
      last := picked.queue;
      pop_front(picked.queue);
    endif;

    -- full check, then the record goes west
    cancelled.valid := false;
    if check.valid then
      q := check.queue;
      if records(q, seen[q]) = CQ_SIZE then
        blocked[q] := true;
        if read.valid & read.queue = q then
          cancelled := read;
          undefine read;
          read.valid := false;
        endif;
        if CANCEL_SAME_CYCLE & picked.valid & picked.queue = q then
          push_front(q, picked.held);
          undefine picked;
          picked.valid := false;
        endif;
        if cancelled.valid then push_front(q, cancelled.held); endif;
        push_front(q, check.held);
      else
        assert records(q, host_consumer[q]) < CQ_SIZE "record written to a full completion queue";
        if !lossy[q] then
          assert check.held.sequence = release_next[q] "completion released out of order";
        endif;
        release_next[q] := (release_next[q] + 1) % SEQUENCES;
        producer[q] := (producer[q] + 1) % WRAP;
        free_slot(check.held.slot);
      endif;
    endif;

    -- pipeline advance; an overflowed queue's pick is discarded
    check := read;
    undefine read;
    read.valid := false;
    if picked.valid then
      if overflow[picked.queue] then
        free_slot(picked.held.slot);
      else
        read := picked;
      endif;
    endif;
    if !check.valid then undefine check; check.valid := false; endif;

    -- host reads a record and sends its consumer index
    if consume != CQS then
      host_consumer[consume] := (host_consumer[consume] + 1) % WRAP;
      update[consume].valid := true;
      update[consume].consumer := host_consumer[consume];
    endif;

    -- completion-queue reset over the ring
    if reset != CQS then
      blocked[reset] := false;
      overflow[reset] := false;
      lossy[reset] := false;
      producer[reset] := 0;
      consumer[reset] := 0;
      host_consumer[reset] := 0;
      undefine update[reset];
      update[reset].valid := false;
      release_next[reset] := arrival_next[reset];
    endif;

    -- arrival
    if arrive != CQS then
      q := arrive;
      if overflow[q] then
        arrival_next[q] := (arrival_next[q] + 1) % SEQUENCES;
      else
        found := false;
        for t: Slot do
          if !found & !used[t] then
            found := true;
            s := t;
          endif;
        endfor;
        assert found "completion accepted with no free slot";
        used[s] := true;
        assert length[q] < SLOTS "list longer than the buffer";
        list[q][length[q]].slot := s;
        list[q][length[q]].sequence := arrival_next[q];
        length[q] := length[q] + 1;
        arrival_next[q] := (arrival_next[q] + 1) % SEQUENCES;
      endif;
    endif;

    -- overflow
    if OVERFLOW & free_slots() = 0 then
      for p: Queue do
        if blocked[p] & !overflow[p] then
          assert !(LIVE_NO_OVERFLOW & p != DEAD_QUEUE) "live queue overflowed";
          overflow[p] := true;
          lossy[p] := true;
        endif;
      endfor;
    endif;

    if READY_FULL_BLOCKED then
      cpl_ready := free_slots() > 0 | any_blocked();
    else
      cpl_ready := free_slots() > 0;
    endif;
  end;
endruleset;

-- START
startstate "start"
begin
  for s: Slot do
    used[s] := false;
  endfor;
  for q: Queue do
    length[q] := 0;
    blocked[q] := false;
    overflow[q] := false;
    producer[q] := 0;
    consumer[q] := 0;
    host_consumer[q] := 0;
    update[q].valid := false;
    arrival_next[q] := 0;
    release_next[q] := 0;
    lossy[q] := false;
  endfor;
  read.valid := false;
  check.valid := false;
  last := CQS - 1;
  cpl_ready := true;
end;

-- PROPERTIES
-- every slot has exactly one owner: a list, a release stage, or none when free
function owners(s: Slot): 0..SLOTS+2;
var n: 0..SLOTS+2;
begin
  n := 0;
  if read.valid & read.held.slot = s then n := n + 1; endif;
  if check.valid & check.held.slot = s then n := n + 1; endif;
  for q: Queue do
    for i: 0..SLOTS-1 do
      if i < length[q] then
        if list[q][i].slot = s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "one owner per slot"
  forall s: Slot do owners(s) = (used[s] ? 1 : 0) endforall;

invariant "a blocked queue is full or has an update coming"
  forall q: Queue do
    blocked[q] & !overflow[q] -> records(q, consumer[q]) = CQ_SIZE | update[q].valid
  endforall;

invariant "consumer flops never ahead of the host"
  forall q: Queue do records(q, consumer[q]) >= records(q, host_consumer[q]) endforall;

invariant "cpl_ready low only when full"
  !cpl_ready -> free_slots() = 0 & (READY_FULL_BLOCKED -> !any_blocked());

liveness "every live queue drains"
  forall q: Queue do
    q != DEAD_QUEUE -> length[q] = 0 & !(read.valid & read.queue = q)
                       & !(check.valid & check.queue = q) & !blocked[q]
  endforall
  & cpl_ready;
