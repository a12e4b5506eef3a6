Protocol models
===============

The ordering and replay rules of the work request path and of the completion
merge are model-checked with Rumur (Debian package ``rumur``) ahead of the RTL.
There are three Murphi models in ``models/``, all at the smallest size at which
requests collide:

- ``work_request.m`` is the message model of the work request path. It covers
  fetch in issue order, lookup, decide (hit, miss, drop at the limit, gate),
  the miss buffer, fill requests and returns in any order, replay through the
  skid buffer, the gate and rewind loop, and key invalidation with epochs.
- ``work_pipeline.m`` follows the same path cycle by cycle, from split to the
  east port. It has all of its tables (in-flight stages, miss buffer, gate
  table, skid buffer, rewind requests) and only the stalls and bypasses that
  the specification states.
- ``completion_merge.m`` follows the completion merge cycle by cycle. It covers
  buffer slots, per-queue lists, the round-robin release, the full check with
  forwarded consumer updates, cancel and restore, overflow and the
  completion-queue reset.

In every model a message or event that a state does not expect is an
assertion failure, for example a fill return for a slot that is not waiting or
a completion accepted with no free slot. Idle fields are undefined, so free
entries add no states and any read of one is an error.

Running
-------

``make model`` runs ``$(MAKE) -C models model``. Every line of that target is
one verifier run through ``models/run_model.sh``, which copies the model into
the build folder (``/var/cache/putian-qe/models``), sets the named constants,
generates the verifier with ``rumur --threads 4 --deadlock-detection stuck``,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it under a 300 s limit.
A run expects either no error or a counterexample to one named property. A
time-out, a crash or any other outcome fails. The runs that expect a
counterexample keep a rule as first written, or switch one mechanism off, and
show that the property catches the fault. The target is not part of CI.

Results
-------

Run times are wall-clock on 4 threads and include the liveness pass.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - work_request
     - 2 queues (3 and 2 requests), 3 slots, limit 2, 1 set of 2 ways, 2 keys,
       2 in flight, skid 3, 1 invalidation
     - 2,218,193
     - 38 s
     - pass
   * - work_request, fills not marked
     - as above
     - 7,082
     - 0 s
     - counterexample, stale translation cached
   * - work_request, no wait for the old epoch
     - as above
     - 4,943
     - 0 s
     - counterexample, old translation after the response
   * - work_pipeline
     - 2 queues, 4 slots, limit 1, 1 gate, 2 stages in flight, skid 4,
       window 5 of 6 indices
     - 397,188
     - 56 s
     - pass
   * - work_pipeline, limit 2
     - 2 queues, 3 slots, limit 2, 1 gate, window 3 of 4 indices
     - 332,560
     - 44 s
     - pass
   * - work_pipeline, gate rule as first written
     - as the first
     - 1,796
     - 0 s
     - counterexample, decide finds the gate table full (finding 1)
   * - completion_merge
     - 2 queues of 1 record, 3 slots, 2 release stages
     - 613,504
     - 38 s
     - pass
   * - completion_merge, queue 1 consumer dead
     - as above
     - 29,803
     - 1 s
     - pass
   * - completion_merge, cpl_ready rule as first written
     - as above
     - 312
     - 0 s
     - counterexample, completion with no free slot (finding 2)
   * - completion_merge, live consumers must not overflow
     - as above
     - 90
     - 0 s
     - counterexample, live queue overflowed (finding 3)
   * - completion_merge, same-cycle pick not cancelled
     - as above
     - 2,672
     - 1 s
     - counterexample, release out of order (finding 4)
   * - completion_merge, consumer update not forwarded
     - as above
     - 284
     - 0 s
     - counterexample, queue blocked with room and no update coming
   * - completion_merge, dead consumer, no overflow
     - as above
     - 4,931
     - 0 s
     - counterexample, live queue never drains

Properties
----------

Work request path, both models:

- every work request of a queue leaves east exactly once and in index order
  (checked at the east port, and the liveness property fails on a lost
  request because its queue never drains)
- a dropped request has not left east, and a gated index has not left east
- at most two miss-buffer entries per queue (one in the first pipeline run),
  one owner per entry position, entries of a queue in index order
- a fill return finds its own slot waiting, and its key is that entry's key
- decide never finds the miss buffer, the skid buffer or the gate table full
- no request leaves east with a translation older than the last invalidation
  response of its key, and the cache holds none
- every reachable state can reach an empty block (Rumur liveness), and no
  state other than the quiescent one has no enabled rule
- in the pipeline model, a ready replay loses at most 3 cycles in a row to
  decide's priority

Completion merge:

- every slot is free or has exactly one owner (a list or a release stage)
- released completions of a queue leave in arrival order (not checked for a
  queue once it has overflowed, until its reset)
- no record is written to a completion queue that the host has not freed
- a blocked queue is full as the block sees it, or has a consumer update on
  its way
- cpl_ready is low only while no slot is free
- every state can reach a state in which every live queue is drained and
  cpl_ready is high, with one consumer dead or none

Findings
--------

Finding 1: full gate table at decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split stage held a request that could need a gate only while no gate
entry was free. Two such requests of different queues can both pass split while
one gate is free, and the second then finds the table full at decide, which
must never stall. Trace (limit 1, 1 gate, cycle numbers from reset):

#. cycles 2, 3 and 4: queue 0 index 0, queue 1 index 0 and queue 1 index 1
   pass split. Queue 1 index 1 may need a gate, and the gate is free.
#. cycle 4: queue 0 index 0 misses and takes an entry
#. cycle 5: queue 1 index 0 misses and takes an entry. Queue 0 index 1 passes
   split, because its queue is at the limit and the gate is still free.
#. cycle 6: queue 1 index 1 finds its queue at the limit and takes the gate
#. cycle 7: queue 0 index 1 finds its queue at the limit and no free gate

At full size the same happens with 7 gates held by queues waiting for their
refetch and two queues at their limit. The rule is changed to a reservation,
as for the miss buffer: the split stage issues a request that may need a gate
only while the free gate entries outnumber the requests in flight that may
need one. A request may need a gate when its queue has no gate and its
miss-buffer entries plus its requests in flight reach the limit. The pipeline
model passes with this rule.

Finding 2: cpl_ready with a full buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

cpl_ready stayed high while the buffer was full and a queue was blocked, so
that the overflow rule could free slots. The next completion for another
queue then arrives with no slot to write. Trace (3 slots, queues of 1 record):

#. cycles 1, 3 and 4: completions 0, 1 and 2 of queue A arrive. The arbiter
   picks them in cycles 2, 4 and 5.
#. cycle 4: completion 0 passes the full check, and queue A is full
#. cycle 5: the host reads record 0 and sends its consumer update
#. cycle 6: completion 1 finds queue A full. It blocks A, and completion 2 is
   cancelled. A completion for queue B takes the last slot, so the buffer is
   full with A blocked and A enters overflow.
#. cycle 7: cpl_ready is still high, and the next completion for queue B
   arrives with no free slot.

The rule is changed: cpl_ready is low whenever no slot is free (and in reset
and during the sweep). When the buffer is full and a queue is blocked, that
queue enters overflow and the arbiter discards its held completions, one a
cycle, so cpl_ready rises again within a few cycles. The run with a dead
consumer shows that the other queue still drains.

Finding 3: overflow of a live consumer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow rule can hit a queue whose consumer is alive. In the shortest
trace, completions 0 to 3 of queue A arrive in cycles 1, 3, 4 and 5, and
completion 0 is released in cycle 4. The host reads record 0 in cycle 5. In
cycle 6 completion 1 finds A full while A holds all three slots, so A enters
overflow one cycle before its consumer update arrives. The held completions are
discarded. We keep the rule, because anything that waits for a consumer
update lets one stalled user hold every queue. The specification now states
this outcome. A completion queue must have room for every completion that can
be outstanding for it, counting records whose consumer update has not yet
reached the block, or it may overflow when it alone fills the buffer.

Finding 4: cancel in the cycle of the check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule "cancels the younger releases of that queue in flight" must include
the release that the arbiter picks in the cycle of the failing check. If only
the releases already in the pipeline are cancelled, the same-cycle pick is
missing from the list that is put back, and it is released ahead of the older
ones once space is freed. Trace: completions 0, 1 and 2 of queue A are picked
in consecutive cycles. Completion 1 finds A full in the cycle in which
completion 2 is picked, and completion 2 is later released before 1. The
specification now says that the cancel covers every release of the queue
picked before the check's clock edge, the pick of that cycle included.

Decisions taken in the models
-----------------------------

- Split computes both reservations from the tables at the start of the cycle.
  It counts the skid entry that the east port removes in the same cycle,
  because tx_ready comes from a flop. The skid buffer holds the requests in
  flight, one request at the east port and one replay slot.
- An entry whose replay is written in the same cycle still counts at decide.
  A request of that queue therefore goes to the miss buffer, or is dropped
  and gated when the count was at the limit.
- The rewind is requested when a gated queue's last entry is written to the
  skid buffer. The gate is set only when the queue holds two entries and one
  replay leaves per cycle, so this event cannot be missed. The models check
  that each gate requests exactly one rewind.
- An invalidation clears the cache ways and marks outstanding fills when it
  arrives. The ring node serves one invalidation at a time. Both are needed,
  as the two runs with a mechanism switched off show.
- A consumer update for a blocked queue clears the block. The full check uses
  the consumer value written in the same cycle.
- The arbiter serves overflowed queues in its round robin, discarding one held
  completion per pick.
- A completion-queue reset takes effect once the overflowed queue holds no
  completion and has none in the release stages. The specification must say
  whether the reset waits for that or discards what is left.

Limits
------

The models leave out the following, which other tests must cover:

- one scatter-gather entry per work request, so a request has one fill
- bank contention, protection checks and status codes, fetch-tag mismatches,
  resets and the drain time
- in the pipeline model the lookup result is free (hit or miss), without a
  cache
- the completion merge has one work queue per completion queue and assumes
  that the producer index is forwarded correctly. cq_ready is always high.
- the replay wait bound of 3 cycles holds at the model's size. Whether a
  replay can wait without bound at full size, behind an unbroken stream of
  hits of other queues, is not shown and is measured in the testbench.

Testbench cases
---------------

Each counterexample and each switched-off mechanism gives one testbench case.
Cycle 0 is the first cycle after the sweep and drain time with control.enable
set.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - gate table full
     - Queues Q1 to Q7 each take three requests with uncached keys and slow
       fills, so each is gated. Their fills return and their entries leave,
       and their refetches are held at the host interface behind the
       following fetches. Queues A and B each take two requests with
       uncached keys (fills held), then their third requests on ``wr_`` in
       consecutive cycles.
     - No loss or duplicate at ``tx_``. The second of the two third requests
       waits at split until a gate is free or its queue falls below the
       limit. The decide assertion never fires.
   * - cpl_ready with a full buffer
     - Completion queue A has 4 records and no consumer update. Completions
       for A arrive every cycle until all 128 slots are held. In the next
       cycle a completion for queue B is offered and held valid.
     - cpl_ready is low in that cycle. A enters overflow, which is counted.
       B's completion is accepted within a few cycles and its record is
       written west. Nothing is lost for B.
   * - live consumer overflow
     - Completion queue A has 4 records. Each record read is answered with a
       consumer update delivered 8 cycles later. Completions for A arrive
       every cycle for 140 cycles.
     - A overflows when it fills the buffer, as specified. No record is
       written over an unread one, and other queues are not affected.
   * - cancel in the check cycle
     - Completion queue A has one free record. Three completions for A arrive
       back to back, and a consumer update frees two records 10 cycles
       later.
     - Records leave in order 0, 1, 2. Repeat with the update at every
       offset from 0 to 6 cycles against the releases.
   * - consumer update offset
     - Queue A is full with completions held. Its consumer update is placed
       at every cycle offset, from 3 cycles before to 3 cycles after a pair of
       back-to-back releases.
     - No hang. A is unblocked and drains in order.
   * - fill outstanding at an invalidation
     - A request on key K misses, and its fill return is held. Software
       changes K in the context memory and invalidates K over the ring. The
       held fill then returns with the old data. After the ring response a
       new request uses K.
     - The old fill's request leaves east with the old data. The new
       request misses and leaves with the new translation.
   * - hit waiting behind a miss at an invalidation
     - Queue 0 sends a request on uncached key J (fill held), then one on
       cached key K. K is invalidated while both wait. J's fill returns 50
       cycles later.
     - The ring response comes only after both requests have left east. A
       request on K accepted after the response uses the new translation.
