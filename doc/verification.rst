==========================
putian-qe verification
==========================

The testbench ``putian_qe_tb`` drives every port of ``putian_qe`` the way the
block's neighbours do and checks what comes out against a reference model of
the port behaviour, written from *putian-qe interface*. It instantiates the
design once, as ``dut``, with no parameter override, and looks at nothing but
its ports. Verilator runs it once for each named test; every run ends with
``BENCH PASS`` or ``BENCH FAIL``.

Bench
=====

Neighbours
----------

* The host interface takes descriptor fetches (``df_ready`` at a chosen rate),
  reads the work requests that software wrote into its memory and returns them
  in issue order with the fetch's tag after a chosen latency. It can slip in a
  work request with a wrong tag, or one while no fetch is outstanding.
* Software posts work requests, rings send and receive doorbells, reads
  completion records and rings completion doorbells after a chosen number of
  records. It sets up endpoints, completion queues, ``control.enable`` and key
  invalidations over the ring.
* The memory controller keeps the key table (key, page base, pages, rights,
  protection domain, registered). It reads the table when it takes a fill
  request and returns fills out of order after a chosen latency.
* The transport engine takes translated requests with ``tx_ready`` held,
  random or always high, and posts one completion for each in the order the
  requests left, per work queue. Tests also post completions of their own.
* The ring master sends one access at a time, addressed by ``ring_node_id``,
  and mixes in flits for other nodes.

Inputs change 0.25 ns after a ``clk_core`` edge. Transfers are judged on the
values just before the edge, so a port that moves between edges is reported.
``clk_core`` takes its period from ``+period_ns`` (1.25 ns), ``clk_ring`` runs
at 10 ns with a phase chosen from the seed.

Checks
------

* Every accepted work request leaves east exactly once, in index order per
  work queue, with the queue, index and protection domain of its fetch. A
  request dropped at a gate must be fetched again, so in the end each leaves
  once. Requests with a wrong tag, or with no fetch outstanding, never leave.
* Every entry below ``count`` carries the address, length and status that a
  usable version of its key gives, and the status is that of the first failing
  entry in the order of the interface's check table. A key's replaced entry is
  usable only by requests accepted before the ring answered its invalidation,
  or before a core reset. A request accepted before an invalidation's ring
  request must have left east before its response.
* Fetches start where the queue's fetch index stands, or at an index not yet
  sent east after a rewind. They never pass the producer index or the queue's
  last slot, and their tags are distinct.
* Every completion taken while the block and its queue are enabled leaves west
  once, in arrival order per completion queue, with its producer index,
  phase and address base x 4096 + slot x 32, and never into a full queue. An
  overflowed queue may lose its held completions, and its overflow must show
  in its context word and in event counter 15.
* Fill requests carry zero reserved bits and distinct tags, and no tag is
  requested again while its fill is outstanding.
* Where a run knows what the cache holds, it counts the fill requests of every
  key: exactly one for a key that is new or was cached before a core reset,
  none for a key that is cached. The cache is placed as *putian-qe
  specification* (section Memory keys and the cache) gives it, so one key in
  each set of each bank never evicts another.
* After a core reset, ``control`` and the endpoint and completion-queue
  contexts that the run used read zero.
* Hit latency counts from the edge that accepts a work request to the first
  edge at which ``tx_valid`` is high with it. Requests that a test marks as
  contention-free hits fail above 10 cycles.
* Valid stays high with stable data until ready, except after a core reset.
  From the third ``clk_core`` edge after ``rst_core_n`` falls until the sweep
  has ended, no ready or valid is high. No fetch or fill request comes within
  the sweep and drain time. ``ring_out_valid`` is low from the fourth
  ``clk_ring`` edge of a ring reset.
* Flits for other nodes leave one ``clk_ring`` cycle after they enter. A
  response names this node, echoes serial, address and write, and returns the
  write data of a write. During a core reset the node answers ``CORE_RESET``.
* At the end of every run the 16 event counters are read and compared with
  the model's counts: doorbells taken and dropped, fetches, work requests
  taken and dropped, requests sent east and sent with an error, fills,
  completions, records, and discarded completions. Gates set plus gate drops
  must equal the requests that were taken but neither sent nor tag-dropped,
  and every gate must have led to one rewind.
* A watchdog ends a run that exceeds its cycle limit or in which nothing has
  left the block for 30,000 cycles, after reading the context of every
  completion queue still holding completions.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - plusarg
     - use
   * - ``+test=NAME``
     - the run, see below
   * - ``+seed=N``
     - seed of every random choice, 1 by default
   * - ``+period_ns=T``
     - ``clk_core`` period, 1.25 by default
   * - ``+cycles=N``
     - cycle limit of the watchdog, 400,000 by default
   * - ``+offset_step=N``
     - step of the reset offsets in ``test=resets``, 1 by default
   * - ``+trace_cq=Q``
     - prints every record and consumer doorbell of completion queue Q

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - run
     - what it does
     - covers
     - leaves out
   * - ``workload``
     - Eight send queues kept full with four-entry requests, one warm key in
       each bank, and one completion per request. Measures over 4,000 cycles,
       then four random warm keys a request over 2,000 cycles, then 256
       doorbells back to back.
     - throughput and latency goals, R7, S3
     - misses, random readies
   * - ``misses``
     - Two fills into full sets, one in a set of bank 1 whose top bit (key
       bit 17) is one, by a key whose bit 18 is zero, and one in a set of
       bank 2 whose top bit is zero, by a key whose bit 18 is one: the key in
       way ``key[18]`` must be fetched again and the key in the other way
       must hit. Four entries of one key and of two keys in one set with the
       latency limit. Queue A waits 1,200 cycles for a fill behind its first
       request while queue B's 48 hits must all leave within 10 cycles each. Twelve
       queues of mixed requests with fills of up to 400 cycles, returned out
       of order, ``mem_req_ready`` and ``df_ready`` random.
     - R1, R7, C2, fills out of order, the victim way of a full set
     - ``tx_ready`` low
   * - ``replay``
     - Mixed traffic with ``tx_ready`` and ``cq_ready`` random every cycle.
       Then six rounds of a hit, a miss and a hit of one queue (and of a
       second queue) with ``tx_ready`` low for 300 to 500 cycles while the
       fill returns.
     - R8, C3
     -
   * - ``gate``
     - Sixteen queues, each a slow miss followed by five to seven requests,
       with a host latency of 250 to 350 cycles so that gates stay set for
       long, three rounds, ``df_ready`` random in the last. Then six queues
       take a doorbell every 4 to 16 cycles while they are gated and rewound.
     - R1, C4 (gate table full), doorbell against rewind
     - whether the gate table was full is not visible at the ports; the
       counters show how many gates were set
   * - ``invalidate``
     - Two keys of one set cached, a third key's fill outstanding while the
       first is invalidated: the first misses afterwards, the second must not
       be fetched again. A hit waiting behind a slow miss of its queue has its
       key invalidated. Then 24 key changes and invalidations racing mixed
       traffic, with unregistered, narrowed and rights-changed entries.
       Last, twice, eight slow misses fill the miss buffer while requests of
       bank 3 wait at the split stage and one of their keys is invalidated.
       The slow fills return one by one during the drain, so the fill writes
       of each freed entry hold the next old request at split for bank 3.
     - R3, R4, invalidations racing fills, an old request held at split by
       fill writes during the drain
     -
   * - ``completion``
     - 96 completions back to back to one queue must be released on
       consecutive cycles. A 16-record queue (producer starting at 4000, so
       the index wraps) is kept full while consumer doorbells arrive every 2
       to 17 cycles against back-to-back releases, with two other queues
       taking every other completion, ``cq_ready`` random in the second half.
       Then all 128 queues are configured and take 14 completions each,
       posted in pairs of queues whose numbers differ in one bit.
     - R2, back-to-back completions, phase and index wrap, every queue's list
     -
   * - ``overflow``
     - A 16-record queue is never consumed while 675 completions flow to
       three others. It must send exactly 16 records, show overflow in its
       context and in counter 15, and work again after a context write.
       Then two queues of 2 records, never consumed, take 200 completions on
       consecutive cycles in turn. Both block, the buffer fills, and both
       enter overflow at one edge: each sends 2 records, shows overflow in
       its context, and counter 15 rises by 2.
     - C1, two queues entering overflow together
     -
   * - ``protocol``
     - Protection failures of every kind, requests with a wrong tag or with
       no fetch outstanding, a read-only and a write-only key in every entry
       position against every opcode and a receive queue, doorbells with an
       unknown offset or to a disabled endpoint, send and receive doorbells
       to one endpoint on consecutive cycles (then the context is read back),
       flits for other nodes.
     - S2, S6, status codes
     -
   * - ``core_reset``
     - Three core resets between edges in mid-traffic, with fetches, fills
       and completions outstanding. The host, the memory controller and the
       transport engine deliver them after the reset, holding their valids
       from the first cycle after it. A ring read during the reset must answer
       ``CORE_RESET``. A key changed after the reset must be used as changed.
       Then one key in every set of every bank, all keys with one tag, in
       four-entry requests, two a queue over twelve queues, so that eight
       miss-buffer entries with four missed entries each are outstanding. Each
       key must miss once and then hit. After a quiet core reset, control and
       the contexts read zero, and the keys, registered again with new
       translations, must each miss once and translate with the new data.
     - R5, R9, S1, C5, C6, cache placement, the sweep
     -
   * - ``ring_reset``
     - Eight ring resets in mid-traffic and in mid-access, each followed by an
       access in the first ring cycle after it. Core traffic must not notice.
     - C6
     -
   * - ``resets``
     - Resets of the minimum length (8 ``clk_ring`` cycles) of the core, of
       the ring and of both, started at every ``clk_core`` cycle of a
       register write, from states with traffic, each followed by an access
       at once and a write and read back. Then a core reset of three
       ``clk_core`` edges, below the minimum, at every fourth cycle of a
       register write: the write must not be carried out after the reset,
       so the endpoint index reads 0 after the sweep. Then traffic must still
       flow.
     - C6, S1, a bridge request raised before a core reset
     - the drain time is not waited for between resets
   * - ``random``
     - Mixed traffic with random readies, fill latencies, completion gaps,
       wrong tags, consumer batches, ring flits for other nodes and ten key
       changes with invalidations. ``+seed`` changes everything.
     - R8, S6
     -
   * - ``doorbell_rate`` (``make doorbell-rate``, not in sign-off's twelve)
     - Endpoints 20 to 23 with queues of 2^12, keys not cached, the host
       taking every fetch at once and returning it in 2 to 30 cycles. 1500
       single-request doorbells to the 8 queues back to back. From the cycle
       after 32 fetches are outstanding at the ports, at least 480 doorbells
       must be taken in 1000 cycles.
     - doorbell rate after the fetch table fills
     - fails, listed in signoff/pending

Four-state simulation
=====================

``tests/fourstate/run.sh`` runs ``fourstate_tb`` in Icarus. It resets the
block with every input defined, sets up one endpoint and one completion queue
over the ring, and sends three work requests of one key after the drain time,
so the first lookups read tags that only the sweep has written. From the third
edge of the reset on, no ready or valid, ``ring_out_valid`` or ``scan_out``
may be unknown, and three requests and three records must come out. The check
was seen to fail on a copy of the design whose ``tx_valid`` was made unknown
while low.

Icarus 13 reads the RTL since the rewrite of four work-path files after the RTL
freeze: it takes no variable index into a struct member and no further select
after a variable index, so those expressions now go through intermediate
signals. Sign-off's ``rtl`` check proves the netlist of run S7 equal to the
new RTL (953 of 953 outputs, every register's next state and 1,433 macro
inputs, with ``scan_en`` at 0). A Yosys proof of the frozen against the new RTL
over the whole top was also run once, outside the repository: all 84,900
equivalence cells proven, and a planted bit shift left 96 unproven. Concurrent assertions are skipped with
``-gno-assertions``; Verilator checks them. ``make fourstate`` passes.

With ``--elaborated`` the script first elaborates the design in Yosys
(``read_slang``, ``proc``) and simulates that. The bench passes there. This is
a four-state simulation of the elaborated design, not of the RTL text.

Results
=======

All runs were made on the RTL of commit ``d7b4a08`` with Verilator 5.046. The
twelve runs take about 13.5 s together, ``test=resets`` 6.0 s of it,
``test=completion`` 1.3 s and ``test=workload`` 1.0 s.

.. list-table::
   :header-rows: 1

   * - figure (``test=workload``)
     - goal
     - measured
   * - ``wr_per_kcycle``
     - at least 950
     - 1000
   * - ``cpl_per_kcycle``
     - at least 950
     - 1000
   * - ``hit_latency``
     - at most 10
     - 8
   * - ``random_key_wr_per_kcycle``
     - reported
     - 487
   * - ``doorbell_per_kcycle``
     - reported
     - 503

Each of the twelve runs passes with every seed from 1 to 6 (72 runs).

The ``doorbell_rate`` run is kept out of the twelve and run by
``make doorbell-rate`` at seeds 1 to 4. It fails at every seed: 448 to 455
doorbells are taken in the 1000 cycles after the fetch table fills, against
the 480 that it requires for one every two cycles. ``test=workload`` measures
its doorbell figure from an idle block.

In ``test=random`` every small completion queue overflows at some seeds. The
consumer doorbells then wait at ``db_ready`` behind send and receive doorbells
for up to about 1,400 cycles, while the doorbell unit has no room, and the
queues stay full until the buffer is full. This is the specified outcome, and
the model allows it only where the queue can be full as the block sees it, but
it shows that fetch back-pressure can overflow a completion queue whose
consumer keeps up.

Mutants
-------

``signoff`` catches 26 of the 30 mutants drawn over all modules (bar 26) and
17 of the 20 drawn in control logic (bar 14). Each survivor of the first
draw, and one mutant outside the draw (the last row), was put by hand into a
copy of the RTL and run against the bench. The checks added for them catch
these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant
     - caught by
     - check
   * - fill-request bit of miss slot 7, entry 3, stuck at 0
     - ``test=core_reset``
     - fill tag requested again while outstanding
   * - one queue's push select compares with bit 3 of the queue inverted
     - ``test=completion``
     - every queue's records, or the watchdog
   * - address bit 1 of bank 0's tag macro stuck at 0
     - ``test=core_reset``
     - translation of keys with one tag in every set
   * - the bridge leaves its wait state without the sweep and a low request
     - ``test=resets``
     - short core reset in a register write
   * - lane 0 always checks the local write right
     - ``test=protocol``
     - read-only and write-only keys in every entry position
   * - ``qe_cache_bank`` line 97, the victim way of a full set taken from
       key bit 17 (the set's top bit) in place of bit 18
     - ``test=misses``
     - a fill into a full set of each top-bit value: the key in way
       ``key[18]`` is fetched again, the key in the other way hits

Four survivors show no difference at the ports that the specification
defines:

* ``qe_init_control`` line 31, bit 2 of the next ``init_index`` inverted. The
  sweep then visits the 256 indices in another order (4, 1, 6, 3, 0, 5 and so
  on), still in 256 cycles and still ending at 255, and ``init_index`` is used
  only while ``init_active`` is high. If the reset value were changed as well,
  the sweep would skip sets 1, 3, 4 and 6, which ``test=core_reset`` catches.
* ``qe_registers`` line 222, ``cq_request_valid`` set by reset. The request
  is taken when the ports open, for queue 0 with the data registers at 0, so
  it writes the value that the sweep wrote, or reads into an idle operation.
  Its response is ignored, and software cannot reach the queue first.
* ``qe_fetch_table`` line 149, bit 3 of ``taken_left`` stuck at 0 on the way
  to ``fetch_left``. A fetch of 8 loads a count of 0, the next count is 15
  with bit 3 lost, which is 7, so the fetch still ends after 8 requests. Only
  the assertion on ``fetch_left`` sees it, and mutants run without
  assertions. We proved the table and its mutant equal at every output with
  SymbiYosys (k-induction at depth 4, yices), the clock gates taken as clock
  enables and three facts of the neighbours assumed: a fetch carries 1 to 8
  requests (the doorbell unit caps the count at 8 and fetches only for a
  queue with requests left), it is pushed only while an entry is free, and a
  request is taken only while a fetch is valid. With counts up to 15 allowed
  the same check fails, because a fetch of 10 would end after two requests.
  ``make mutant-proof`` reruns the proof, and ``make mutant-proof-fault``
  reruns the check with counts up to 15, which must fail at the outputs.
* ``qe_work_path`` line 380, epoch 0 of the descriptor stage left out of the
  invalidation's drain. Requests leave the descriptor stage in the order they
  were accepted, so while a request of the old epoch waits there, every
  request in the later stages and the miss buffer is older and of the old
  epoch too. It can wait for room in the skid buffer or the miss buffer, for
  a gate, for a replay, or for a bank that maintenance holds. The first four
  are older requests still counted in the block, and each stays counted as
  it moves on. During the drain the only maintenance is fill writes, each
  from a miss-buffer entry of the old epoch that is released at least five
  cycles after its last write is issued, while the bank is free three or
  four cycles after it. No fill write is issued during the invalidation's
  own read and write. So the descriptor stage is never the only holder of
  the old epoch during a drain, and the mutant changes no port.
  ``test=invalidate`` builds the case that was expected to show it: an
  old request waits at split for bank 3 behind fill writes in both drains
  (14 cycles in all at seed 1) and must leave east before the response. The
  mutant passes every run, as the argument expects. A monitor in a copy
  of the RTL found no cycle of a drain in which only the descriptor stage
  held the old epoch, in ``test=invalidate``, ``random``, ``misses`` and
  ``replay`` with seeds 1 to 12.

Not covered: scan (``scan_en`` is held at 0), ``LANES`` other than 4 (the bench
overrides no parameter), and the drain time between resets in
``test=resets``.
